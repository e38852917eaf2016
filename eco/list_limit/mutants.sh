#!/bin/bash
# Targeted mutants of the ECO's new RTL lines: each one is applied to its own copy of the
# patched sources and the bench must fail on it. Prints one line a mutant.
set -u
cd "$(dirname "$0")/../.."
base=${ECO_DIR:-build/eco/list_limit}/src
out=build/eco_mutants
mkdir -p $out
status=0

mutate() {
  local name=$1 file=$2 old=$3 new=$4
  local copy=$out/$name
  rm -rf $copy && mkdir -p $copy && cp -r $base $copy/src
  if ! python3 - "$copy/src/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "$name: error, the line was not found"
    status=1
    return
  fi
  python3 scripts/eco_design.py design.json --root $copy/src --out $copy/src/design.json
  signoff run signoff/rxe_engine_eco.toml -D eco=$copy --only bench --out $copy.bench -j 4 > $copy.log 2>&1
  if grep -aq "^PASS  bench" $copy.log; then
    echo "$name: survived"
  elif grep -aq "^\(FAIL\|OPEN\)  bench" $copy.log; then
    echo "$name: caught, $(grep -a 'fail run' $copy.log | sed 's/^ *fail //; s/: BENCH.*//' | tr '\n' ' ')"
  else
    echo "$name: error, the bench did not run"
    status=1
  fi
}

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
exit $status
