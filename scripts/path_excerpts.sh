#!/bin/bash
# Worst setup and hold path of a level from its sign-off run, as short text
# excerpts for the run records.
#
# scripts/path_excerpts.sh LEVEL RUN [SIGNOFF_DIR] [OUT_DIR]
#   LEVEL        elda_tile or elda_rtu
#   RUN          the run name that the excerpts cite
#   SIGNOFF_DIR  the sign-off run folder (build/signoff/LEVEL)
#   OUT_DIR      where to write (runs/paths)
# Writes RUN-LEVEL-setup.txt (functional mode, SS) and RUN-LEVEL-hold.txt
# (the lower of the functional mode at FF and the shift mode at SS), each the
# path with the lowest slack in the sign-off's report. Fails if a report or a slack line is
# missing.
set -euo pipefail
level=$1
run=$2
dir=${3:-build/signoff/$level}
out=${4:-runs/paths}
mkdir -p "$out"

worst_path() {
  # The path of a report with the lowest slack: each path runs from its
  # Startpoint line to its slack line. The report groups paths by path group,
  # so its first path need not be the worst (run top-26d: a reset path
  # delay of +401.8 ps came first).
  awk '/^Startpoint:/ { on = 1; block = "" }
    on { block = block $0 "\n" }
    on && /slack \(/ { on = 0; if (!seen || $1 + 0 < best) { best = $1 + 0; worst = block; seen = 1 } }
    END { if (seen) printf "%s", worst }' "$1"
}

slack_of() {
  awk '/slack \(/ { if (!seen || $1 + 0 < best) { best = $1 + 0; text = $1; seen = 1 } } END { if (seen) print text }' "$1"
}

write_excerpt() {
  local report=$1 file=$2 what=$3
  [ -s "$report" ] || { echo "path_excerpts: no report $report" >&2; exit 1; }
  local path
  path=$(worst_path "$report")
  grep -q 'slack (' <<<"$path" || { echo "path_excerpts: no slack line in $report" >&2; exit 1; }
  {
    echo "Written by scripts/path_excerpts.sh: $what of $level, run $run,"
    echo "the path with the lowest slack in the sign-off's ${report#"$dir"/}"
    echo
    echo "$path"
  } >"$file"
  echo "path_excerpts: $file ($(slack_of "$report") ns)"
}

write_excerpt "$dir/timing/func/SS/setup.rpt" "$out/$run-$level-setup.txt" "worst setup path (functional mode, SS)"

func_hold="$dir/timing/func/FF/hold.rpt"
shift_hold="$dir/timing/shift/SS/hold.rpt"
for report in "$func_hold" "$shift_hold"; do
  [ -s "$report" ] || { echo "path_excerpts: no report $report" >&2; exit 1; }
done
func_slack=$(slack_of "$func_hold")
shift_slack=$(slack_of "$shift_hold")
if [ -z "$func_slack" ] || [ -z "$shift_slack" ]; then
  echo "path_excerpts: no slack line in $func_hold or $shift_hold" >&2
  exit 1
fi
if awk -v a="$func_slack" -v b="$shift_slack" 'BEGIN { exit !(a <= b) }'; then
  write_excerpt "$func_hold" "$out/$run-$level-hold.txt" "worst hold path (functional mode at FF; shift at SS: $shift_slack ns)"
else
  write_excerpt "$shift_hold" "$out/$run-$level-hold.txt" "worst hold path (shift mode at SS; functional at FF: $func_slack ns)"
fi
