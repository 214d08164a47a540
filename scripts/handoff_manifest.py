#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : manifest of the hand-off views
# =============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("handoff_manifest: git %s failed: %s" % (" ".join(args), result.stderr.strip()))
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--gds", default="build/pnr/6_final.gds", help="the GDS that sign-off reads")
    parser.add_argument("--report", default="build/signoff/dpm/report.json")
    parser.add_argument("--block", default="dpm", help="dpm, dpm8 for the 8-lane derivative or dpm_89mhz for the faster grade")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.views) if name != "MANIFEST")
    if not names:
        sys.exit("handoff_manifest: %s is empty" % args.views)

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "with uncommitted changes" if changed else "clean"

    # Sign-off run
    # A report counts only if it read the same GDS as the views hold.
    gds_sum = sha256(args.gds)
    if not os.path.exists(args.report):
        signoff_line = "none: no sign-off report in %s" % args.report
    else:
        with open(args.report) as handle:
            report = json.load(handle)
        read_sum = report.get("inputs", {}).get(args.gds)
        if read_sum is None:
            sys.exit("handoff_manifest: %s lists no input %s" % (args.report, args.gds))
        if read_sum != gds_sum:
            signoff_line = "none: %s read another GDS" % args.report
        else:
            missed = ["%s (%s)" % (name, check["status"]) for name, check in sorted(report["checks"].items())
                      if check["status"] not in ("pass", "n/a")]
            signoff_line = "signoff %s, %s, SIGNOFF %s%s" % (
                report["version"], args.report, report["verdict"],
                ", not passed: " + ", ".join(missed) if missed else "")

    lines = [
        "# Hand-off views of %s%s, written by scripts/handoff_manifest.py"
        % (args.block, {"dpm8": " (the 8-lane derivative, cell name dpm)",
                        "dpm_89mhz": " (the 4-lane block at 11.2 ns, cell name dpm)"}.get(args.block, "")),
        "commit   %s (%s)" % (commit, state),
        "signoff  %s" % signoff_line,
        "",
        "%14s  %-64s  %s" % ("bytes", "sha256", "file"),
    ]
    for name in names:
        path = os.path.join(args.views, name)
        lines.append("%14d  %s  %s" % (os.path.getsize(path), sha256(path), name))

    with open(os.path.join(args.views, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
