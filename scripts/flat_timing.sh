#!/usr/bin/env bash
set -euo pipefail
check=${1:?usage: flat_timing.sh timing|clocks OUT}
out=${2:?usage: flat_timing.sh timing|clocks OUT}
here=$(cd "$(dirname "$0")" && pwd)

# INPUTS
# Each level's folder holds layout/final.v and parasitics/CORNER.spef, as a sign-off run leaves them.
export FLAT_TILE=${FLAT_TILE:-build/signoff/akaroa_tile}
export FLAT_TOP=${FLAT_TOP:-build/signoff/akaroa_xs}
export FLAT_EDIT=${FLAT_EDIT:-}
corners=${FLAT_CORNERS:-slow fast}

# LIMITS
# Figures are in ns. Two registers on a path across a tile boundary may be clocked 300 ps apart
# (500 with an SRAM at one end), a tile's mean arrival may differ from the top's by 50 ps, and the
# arrivals over the whole block may spread by 600 ps.
case $check in
  timing)
    modes=${FLAT_MODES:-func shift}
    limits="unannotated_nets max 0
setup_slack min 0
hold_slack min 0
setup_crossing_slack min 0
hold_crossing_slack min 0
(setup|hold)_crossing_slack_u_tile[0-3] min 0
(setup|hold)_crossing_endpoints min 1"
    ;;
  clocks)
    modes=${FLAT_MODES:-func}
    limits="crossing_skew_max max 0.300
crossing_sram_skew_max max 0.500
u_tile[0-3]_offset abs 0.050
block_skew max 0.600
sram_offset_max max 0.500
crossing_pairs min 1"
    ;;
  *)
    echo "FAIL unknown check $check"
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
failed=0

# SESSIONS
# One sta session for each mode and corner. Each writes its figures, with "end" as the last line.
for mode in $modes; do
  for corner in $corners; do
    session=$out/$mode/$corner
    mkdir -p "$session"
    start=$(date +%s)
    status=0
    FLAT_CHECK=$check FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session \
      timeout 3600 sta -no_init -no_splash -exit -threads 4 "$here/flat_timing.tcl" > "$session/sta.log" 2>&1 \
      || status=$?
    echo "$mode $corner: session of $(( $(date +%s) - start )) s"
    if [[ $status -ne 0 ]]; then
      cause=$(grep -m1 '^Error' "$session/sta.log" || true)
      [[ $status -eq 124 ]] && cause="time-out"
      echo "FAIL $mode $corner: sta ended with status $status: ${cause:-see $session/sta.log}"
      failed=1
      continue
    fi

    # Every line is a figure and a number, and every limit names at least one figure.
    awk -v session="$mode $corner" -v limits="$limits" '
      BEGIN { count = split(limits, rules, "\n") }
      $0 == "end" { ended = NR; next }
      NF == 2 && $1 ~ /^[a-z0-9_]+$/ && $2 ~ /^-?[0-9]+(\.[0-9]+)?$/ { value[$1] = $2; order[++figures] = $1; next }
      { printf "FAIL %s: unparsed line %d: %s\n", session, NR, $0; bad = 1 }
      END {
        if (!ended || ended != NR) { printf "FAIL %s: the figures end early\n", session; bad = 1 }
        for (i = 1; i <= figures; i++) {
          name = order[i]; verdict = ""
          for (r = 1; r <= count; r++) {
            split(rules[r], rule, " ")
            if (name !~ ("^(" rule[1] ")$")) continue
            used[r] = 1
            figure = value[name] + 0; limit = rule[3] + 0
            over = (rule[2] == "max" && figure > limit) || (rule[2] == "min" && figure < limit) \
              || (rule[2] == "abs" && (figure > limit || -figure > limit))
            verdict = sprintf("%s %s", rule[2], rule[3])
            if (over) {
              bad = 1
              broken = broken sprintf("FAIL %s: %s is %s, beyond its limit (%s)\n", session, name, value[name], verdict)
              verdict = verdict "  FAIL"
            }
          }
          printf "  %-34s %10s  %s\n", name, value[name], verdict
        }
        printf "%s", broken
        for (r = 1; r <= count; r++) if (!used[r]) {
          split(rules[r], rule, " ")
          printf "FAIL %s: no figure %s\n", session, rule[1]; bad = 1
        }
        exit bad
      }' "$session/figures.txt" 2>&1 | tee "$session/verdict.txt" || failed=1
  done
done

if [[ $failed -ne 0 ]]; then
  echo "FAIL flat $check"
  exit 1
fi
echo "PASS flat $check"
