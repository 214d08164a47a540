// =============================================================================
// dpm_tb_stream.sv : stimulus queue and scoreboard of the testbench
// =============================================================================

package dpm_tb_stream;

  timeunit 1ns;
  timeprecision 1ps;

  import dpm_model::*;

  typedef struct packed {
    logic [1:0]  tag;
    logic        last;
    logic [63:0] data;
  } in_word_t;

  localparam logic [1:0] TAG_NONE         = 2'd0;
  localparam logic [1:0] TAG_FIRST_SAMPLE = 2'd1;

  class stream;

    int         errors = 0;
    in_word_t   input_queue[$];
    bit         holding = 0;
    longint     words_accepted = 0;
    longint     first_sample_cycles[$];
    longint     words_received = 0;
    int         last_kind = 0;
    int         last_ray = 0;
    int         last_gate = 0;

    function void fail(string text);
      errors++;
      if (errors <= 60)
        $display("ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    function longint next_word_index();
      return words_accepted + longint'(holding) + longint'(input_queue.size());
    endfunction

    function void push_word(logic [63:0] data, logic last, logic [1:0] tag = TAG_NONE);
      input_queue.push_back('{tag: tag, last: last, data: data});
    endfunction

    // ===========================================================================
    // Scoreboard
    // ===========================================================================
    // Rays are filed by ray number, so the moment words of one ray may pass the
    // KDP words of the previous ray without a false alarm.
    dwell_t     ray_dwell[16];
    in_queue_t  ray_samples[16];
    int         ray_aborted_from[16];
    int         ray_abort_low[16];
    int         ray_abort_high[16];
    bit         ray_expected[16];
    out_queue_t ray_received[16];
    int         rays_pending = 0;
    int         rays_checked = 0;
    int         rays_aborted = 0;
    int         next_ray = 0;
    int         interleaved = 0;
    int         last_word_ray = -1;
    bit         out_previous_last = 1;
    out_queue_t last_checked;

    function int expect_ray(dwell_t d, in_queue_t samples, int aborted_from);
      int number = next_ray;
      if (ray_expected[number])
        fail($sformatf("bench keeps more than 16 rays, ray %0d", number));
      ray_dwell[number] = d;
      ray_samples[number] = samples;
      ray_aborted_from[number] = aborted_from;
      ray_received[number].delete();
      ray_expected[number] = 1;
      rays_pending++;
      next_ray = (next_ray + 1) % 16;
      return number;
    endfunction

    function void forget_ray(int number);
      if (ray_expected[number])
        rays_pending--;
      ray_expected[number] = 0;
      ray_received[number].delete();
      ray_samples[number].delete();
    endfunction

    function void forget_all_rays();
      for (int n = 0; n < 16; n++)
        forget_ray(n);
      next_ray = 0;
      last_word_ray = -1;
      out_previous_last = 1;
    endfunction

    function string field_name(int kind, int index);
      string moment_names[7] = '{"Z", "ZDR", "velocity", "width", "rhoHV", "PhiDP", "flags"};
      if (kind == 2)
        return $sformatf("KDP+%0d", index);
      return moment_names[index];
    endfunction

    function void describe_mismatch(int number, int index, out_word_t got, out_word_t want);
      string text;
      text = $sformatf("ray %0d word %0d:", number, index);
      if (got[128] != want[128])
        text = {text, $sformatf(" m_last %0b/%0b", got[128], want[128])};
      if (got[127:126] != want[127:126])
        text = {text, $sformatf(" kind %0d/%0d", got[127:126], want[127:126])};
      if (got[125:122] != want[125:122])
        text = {text, $sformatf(" ray %0d/%0d", got[125:122], want[125:122])};
      if (got[121:112] != want[121:112])
        text = {text, $sformatf(" gate %0d/%0d", got[121:112], want[121:112])};
      for (int i = 0; i < 7; i++) begin
        if (got[111 - 16*i -: 16] != want[111 - 16*i -: 16])
          text = {text, $sformatf(" %s %h/%h", field_name(int'(want[127:126]), i),
                                  got[111 - 16*i -: 16], want[111 - 16*i -: 16])};
      end
      fail({text, " (received/expected)"});
    endfunction

    function void check_ray(int number);
      out_queue_t want;
      out_queue_t got = ray_received[number];
      dwell_t d = ray_dwell[number];
      int gates = int'(d.gate_count);
      int aborted_from = ray_aborted_from[number];
      int mismatches = 0;
      int count;

      // A reset of clk_in's domain leaves the abort point to the block
      if (aborted_from < 0) begin
        aborted_from = gates;
        for (int i = 0; i < got.size() && i < gates; i++) begin
          if (got[i][127:126] == KIND_MOMENT && got[i][FLAG_ABORTED]) begin
            aborted_from = int'(got[i][121:112]);
            break;
          end
        end
        if (aborted_from < ray_abort_low[number] || aborted_from > ray_abort_high[number])
          fail($sformatf("ray %0d aborted from gate %0d, outside %0d to %0d", number, aborted_from,
                         ray_abort_low[number], ray_abort_high[number]));
        $display("ray %0d closed by abort from gate %0d", number, aborted_from);
      end
      if (aborted_from < gates)
        rays_aborted++;

      want = expected_ray(d, ray_samples[number], aborted_from, number);
      if (got.size() != want.size())
        fail($sformatf("ray %0d has %0d words, expected %0d", number, got.size(), want.size()));
      count = (got.size() < want.size()) ? got.size() : want.size();
      for (int i = 0; i < count; i++) begin
        if (got[i] !== want[i]) begin
          mismatches++;
          if (mismatches <= 6)
            describe_mismatch(number, i, got[i], want[i]);
        end
      end
      if (mismatches > 0)
        fail($sformatf("ray %0d: %0d of %0d words differ", number, mismatches, count));

      last_checked = want;
      ray_expected[number] = 0;
      ray_received[number].delete();
      rays_pending--;
      rays_checked++;
    endfunction

    function void receive(out_word_t word);
      int number = int'(word[125:122]);
      words_received++;
      last_kind = int'(word[127:126]);
      last_ray = number;
      last_gate = int'(word[121:112]);
      if (last_word_ray >= 0 && last_word_ray != number && !out_previous_last)
        interleaved++;
      last_word_ray = number;
      out_previous_last = word[128];

      if (!ray_expected[number]) begin
        fail($sformatf("word %h for ray %0d, which is not expected", word[127:0], number));
        return;
      end
      ray_received[number].push_back(word);
      if (word[128])
        check_ray(number);
      else if (ray_received[number].size() > 600)
        fail($sformatf("ray %0d runs past 600 words without m_last", number));
    endfunction

    // ===========================================================================
    // Stimulus
    // ===========================================================================
    dwell_t bench_dwell;
    bit     bench_dwell_valid = 0;
    bit     error_expected = 0;

    function void send_descriptor(dwell_t d, logic [63:0] junk = '0);
      in_queue_t words = descriptor_words(d, junk);
      for (int i = 0; i < words.size(); i++)
        push_word(words[i], i == words.size() - 1);
      bench_dwell = d;
      bench_dwell_valid = descriptor_in_range(d);
      if (!bench_dwell_valid)
        error_expected = 1;
    endfunction

    // Descriptor words as given, s_last on the final one
    function void send_raw(in_queue_t words);
      for (int i = 0; i < words.size(); i++)
        push_word(words[i], i == words.size() - 1);
    endfunction

    // Data packet. A cut sets s_last on sample word cut (counted from 1); with
    // resume the rest of the samples follow as a second packet, whose first
    // word has an unknown type. Extra words follow a full packet before s_last.
    function int send_data(in_queue_t samples, int cut = -1, bit resume = 0, int extra = 0,
                                     bit first_tag = 0);
      int total = samples.size();
      int sent = (cut >= 0) ? cut : total;
      int gates;
      int pulses;
      logic [63:0] word;

      push_word(header_word(TYPE_DATA, {$urandom, $urandom}), sent == 0 && extra == 0);
      for (int i = 0; i < sent; i++)
        push_word(samples[i], (i == sent - 1) && extra == 0, (i == 0 && first_tag) ? TAG_FIRST_SAMPLE : TAG_NONE);
      for (int i = 0; i < extra; i++) begin
        word = {$urandom, $urandom};
        if (i == 0)
          word[63:56] = TYPE_DESCRIPTOR;
        if (i == 1)
          word[63:56] = TYPE_DATA;
        push_word(word, i == extra - 1);
      end
      if (cut >= 0 && resume) begin
        for (int i = cut; i < total; i++) begin
          word = samples[i];
          if (i == cut)
            word[63:56] = 8'h7F;
          push_word(word, i == total - 1);
        end
      end

      if (cut >= 0 || extra > 0 || !bench_dwell_valid)
        error_expected = 1;
      if (!bench_dwell_valid)
        return -1;

      gates = int'(bench_dwell.gate_count);
      pulses = int'(bench_dwell.pulse_count);
      if (sent <= (pulses - 1) * gates)
        return -1;
      return expect_ray(bench_dwell, samples, sent - (pulses - 1) * gates);
    endfunction

    function void send_dwell(dwell_t d, in_queue_t samples, bit first_tag = 0);
      send_descriptor(d, {$urandom, $urandom});
      void'(send_data(samples, -1, 0, 0, first_tag));
    endfunction

  endclass

endpackage
