#!/bin/bash
# targeted mutants of the list-limit lines, each in its own copy; a bench that did not finish fails
set -u
cd "$(dirname "$0")/.."
out=${LIST_LIMIT_MUTANTS_OUT:-build/list_limit_mutants}
side_by_side=${LIST_LIMIT_MUTANTS_SIDE_BY_SIDE:-2}
sources="rtl tb sim model constraints signoff design.json"
mkdir -p "$out"
names=()

# the copy of a mutant: the sources, with one line changed (an empty old line copies them unchanged)
prepare() {
  local name=$1 file=$2 old=$3 new=$4
  local copy=$out/$name
  rm -rf "$copy" "$copy.bench" "$copy.log" "$copy.result"
  mkdir -p "$copy/tests"
  cp -r $sources "$copy/" && cp -r tests/cases "$copy/tests/" || return 1
  [ -z "$file" ] && return 0
  python3 - "$copy/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
}

# the verdict of a bench: caught when a run ended with BENCH FAIL, survived when every run passed
verdict() {
  python3 - "$1/report.json" <<'PY'
import json, sys
try:
    check = json.load(open(sys.argv[1]))["checks"]["bench"]
except (OSError, ValueError, KeyError, TypeError):
    sys.exit(print("error, the bench did not run (no report)"))
runs = [item for item in check.get("items", []) if item["name"].startswith("run/")]
failed = [item["name"][4:] for item in runs if item["status"] != "pass" and item["text"].startswith("BENCH FAIL")]
unfinished = [item["name"][4:] for item in runs if item["status"] != "pass" and not item["text"].startswith("BENCH FAIL")]
if not runs:
    print(f"error, the bench did not run ({check.get('status')})")
elif unfinished:
    print(f"error, did not finish: {' '.join(unfinished)}")
elif failed:
    print(f"caught, {' '.join(failed)}")
elif check.get("status") == "pass":
    print("survived")
else:
    print(f"error, the bench check gave {check.get('status')}")
PY
}

one() {
  local name=$1 copy=$out/$1
  if ! prepare "$@"; then
    echo "error, the line was not found" > "$copy.result"
    return
  fi
  (cd "$copy" && signoff run signoff/rxe_engine.toml --only bench --out "$PWD.bench" -j 4) > "$copy.log" 2>&1
  verdict "$copy.bench" > "$copy.result"
}

mutate() {
  names+=("$1")
  while [ "$(jobs -rp | wc -l)" -ge "$side_by_side" ]; do
    wait -n
  done
  one "$@" &
}

mutate unmutated "" "" ""
mutate early_never rxe_sequencer.sv "assign replay_early = unverified && replay_limit" "assign replay_early = 1'b0 && unverified && replay_limit"
mutate close_over_never rxe_sequencer.sv "close_over <= list_close && list_close_count > 8'd128;" "close_over <= 1'b0;"
mutate no_list_over rxe_sequencer.sv "(!replay_limit || list_over || close_over)" "(!replay_limit || close_over)"
mutate pending_never rxe_sequencer.sv "pending_close <= (replay_early || replay_pending) && list_close;" "pending_close <= 1'b0;"
mutate tag_inverted rxe_sequencer.sv "replay_tag == step_tag[0]" "replay_tag != step_tag[0]"
mutate no_closed_test rxe_sequencer.sv "&& !list_read_closed;" ";"
mutate pending_kept rxe_sequencer.sv "            replay_pending <= 1'b0;
" ""
mutate replay_stuck0 rxe_ordered_merge.sv "replay_limit <= ep_unverified;" "replay_limit <= 1'b0;"
mutate replay_tag_chunk rxe_ordered_merge.sv "replay_tag <= walk_step && walk_unverified ? ep_step_tag : chunk_step_tag;" "replay_tag <= chunk_step_tag;"
mutate early_not_close_over rxe_sequencer.sv "&& !list_over && !close_over &&" "&& !list_over &&"
wait

status=0
caught=0
survived=0
for name in "${names[@]}"; do
  result=$(cat "$out/$name.result" 2>/dev/null || echo "error, no result")
  case $name:$result in
    unmutated:survived) echo "$name: every run passed"; continue ;;
  esac
  echo "$name: $result"
  case $name:$result in
    unmutated:*) echo "error: the bench does not pass without a mutant; see $out/unmutated.log"; status=1 ;;
    *:caught*) caught=$((caught + 1)) ;;
    *:survived) survived=$((survived + 1)) ;;
    *) status=1 ;;
  esac
done
echo "$caught caught, $survived survived of $(( ${#names[@]} - 1 )) mutants"
exit $status
