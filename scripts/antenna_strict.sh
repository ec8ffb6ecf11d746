#!/usr/bin/env bash
# Strict antenna check of a layout

set -uo pipefail

say() { echo "antenna-strict: $*"; }
fail() { say "FAIL: $*"; exit 1; }

scripts=$(dirname "$0")
deck_dir=${PDK_ROOT:-/missing-PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
gds="" top="" out="" threads="" survey=""
reader_args=()
while [ $# -gt 0 ]; do
  case $1 in
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --survey) survey=$2; shift 2 ;;
    --deck-dir) deck_dir=$2; shift 2 ;;
    --) shift; reader_args=("$@"); break ;;
    *) fail "unknown option $1" ;;
  esac
done

# check the inputs
[ -s "$gds" ] || fail "no layout at '$gds'"
[ -n "$top" ] || fail "no top cell given"
[ -n "$out" ] || fail "no output folder given"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "thread count '$threads' is not a positive number"
[ -s "$deck_dir/antenna.drc" ] || fail "no antenna.drc in $deck_dir"
command -v klayout > /dev/null || fail "klayout is not on the PATH"
mkdir -p "$out" || fail "cannot make $out"

# Pass absolute paths, since the deck takes a relative report path from the layout's folder.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out"/*.drc "$out"/*.lyrdb "$out"/*.log "$out"/*.out
start=$(date +%s)
elapsed() { printf '%d:%02d' $(( ($(date +%s) - start) / 60 )) $(( ($(date +%s) - start) % 60 )); }

# Write the strict deck. The kit's deck lets a diode anywhere on a net lift the limit to that of a
# protected gate, even one that only a higher metal joins. The copy credits a diode to a layer only
# where the net up to that layer reaches it, and holds every gate to the limit without a diode.
say "writing the strict deck from $deck_dir/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
for expected in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
  "script_dir = '$deck_dir'"; do
  [ "$(grep -cF "$expected" "$out/strict.drc")" = 1 ] || fail "the strict deck does not hold '$expected' once"
done
[ "$changed" = 4 ] || fail "the sed changed $changed lines of the kit's deck, not 4"

# Write the reporting-only copy. It selects gates from a fraction of each limit, so that the margin
# below the limit can be listed. Its verdict is never used.
if [ -n "$survey" ]; then
  [[ $survey =~ ^0\.[0-9]+$ ]] || fail "survey fraction '$survey' is not between 0 and 1"
  sed -e "s/>= #{ant_b_ratio})/>= #{ant_b_ratio} * $survey)/; s/>= #{ant_d_ratio})/>= #{ant_d_ratio} * $survey)/" \
    "$out/strict.drc" > "$out/survey.drc"
  changed=$(diff "$out/strict.drc" "$out/survey.drc" | grep -c '^>')
  [ "$changed" = 2 ] || fail "the survey sed changed $changed lines of the strict deck, not 2"
fi

# run the decks, the survey beside the strict one on half the threads
run_deck() {
  klayout -b -r "$out/$1.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/$1.lyrdb" \
    -rd threads="$2" -rd log="$out/$1.log"
}
progress() {
  while IFS= read -r line; do
    case $line in
      *"Loading database"* | *"Evaluating "*" ratio" | *"Executing rule"* | *"Executing rules"*) say "$(elapsed) ${line##* : }" ;;
    esac
  done
}
# An error in writing the report still leaves klayout with exit status 0.
check_run() {
  if grep -q '^ERROR' "$out/$1.out"; then
    grep -A3 '^ERROR' "$out/$1.out" | head -n 8
    fail "klayout reported an error on the $1 deck"
  fi
  [ -s "$out/$1.lyrdb" ] || fail "the $1 deck wrote no report"
}
deck_threads=$threads
survey_pid=""
if [ -n "$survey" ]; then
  deck_threads=$(( threads > 1 ? threads / 2 : 1 ))
  run_deck survey $(( threads - deck_threads > 0 ? threads - deck_threads : 1 )) > "$out/survey.out" 2>&1 &
  survey_pid=$!
  trap '[ -n "$survey_pid" ] && kill "$survey_pid" 2> /dev/null' EXIT
  say "survey deck at $survey of each limit running, log in $out/survey.out"
fi
say "strict deck on $gds, top cell $top, $deck_threads threads, log in $out/strict.out"
run_deck strict "$deck_threads" 2>&1 | tee "$out/strict.out" | progress
status=${PIPESTATUS[0]}
[ "$status" = 0 ] || { tail -n 20 "$out/strict.out"; fail "klayout stopped with exit status $status"; }
check_run strict
say "strict deck done after $(elapsed)"
if [ -n "$survey_pid" ]; then
  say "waiting for the survey deck"
  wait "$survey_pid"
  status=$?
  survey_pid=""
  [ "$status" = 0 ] || { tail -n 20 "$out/survey.out"; fail "klayout stopped on the survey deck with exit status $status"; }
  check_run survey
  say "survey deck done after $(elapsed)"
fi

# read the reports, the survey's for the margin and the strict one for the verdict
if [ -n "$survey" ]; then
  say "reporting-only copy, gates from $survey of the limit:"
  python3 "$scripts/antenna_strict_report.py" "$out/survey.lyrdb" --top "$top" --survey "${reader_args[@]}" \
    || fail "the survey report cannot be read"
fi
say "strict deck, the verdict:"
python3 "$scripts/antenna_strict_report.py" "$out/strict.lyrdb" --top "$top" "${reader_args[@]}"
status=$?
say "finished after $(elapsed)"
exit $status
