# =============================================================================
# pnr.mk : place-and-route tool invocation for the layout stages
# =============================================================================

# Thread count is fixed so that runs repeat exactly
PNR         ?= laypnr
DPM_THREADS := 8
PNR_FLAGS   := -threads $(DPM_THREADS) -no_splash -exit

# run_script,NAME,SCRIPT,ENVIRONMENT: runs SCRIPT with the variables given,
# keeps its log as NAME and its wall time
define run_script
	@mkdir -p $(PNR_BUILD)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	env $(3) $(PNR) $(PNR_FLAGS) $(2) > $(PNR_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" > $(PNR_BUILD)/logs/$(1).time; \
	cat $(PNR_BUILD)/logs/$(1).time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(PNR_BUILD)/logs/$(1).log; exit $$status; fi
endef

# run_stage,NAME: runs flow/NAME.tcl
run_stage = $(call run_script,$(1),flow/$(1).tcl)
