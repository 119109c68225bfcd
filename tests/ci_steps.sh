#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : checks that every landing must pass
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
    tail -15 $out/$name.log | sed 's/^/    /'
  fi
}

block_cases() {
  rm -rf $out/block_cases
  python3 tests/gen_block_cases.py --output $out/block_cases &&
  diff -r -q $out/block_cases tests/cases/block
}

# ------------------------------------------------------------ model and vectors
step model         python3 -m pytest -q tests/test_model.py
step stream-cases  python3 tests/gen_stream_cases.py --check
step block-cases   block_cases

# ------------------------------------------------------------ function
step stream-function signoff run signoff/cdeq_stream.toml --only lock,design,bench,coverage,mutants \
                     --out $out/stream-function -j 8
step top-function    signoff run signoff/rishi_cdeq.toml --only lock,design \
                     --out $out/top-function -j 8

# ------------------------------------------------------------ functional ECO 1
step eco-source      make eco-src
step eco-function    signoff run signoff/rishi_cdeq_eco1.toml --only lock,design \
                     --out $out/eco-function -j 8

# ------------------------------------------------------------ layout
step flow          make ci-flow
step stream-early  signoff run signoff/cdeq_stream.toml --early build/cdeq_stream/results/3_place.def \
                   --out $out/stream-early -j 8
step top-early     signoff run signoff/rishi_cdeq.toml --early build/rishi_cdeq/results/3_place.def \
                   --out $out/top-early -j 8
step eco-synth     make synth-eco1
step eco-early     signoff run signoff/rishi_cdeq_eco1.toml --early build/rishi_cdeq_eco1/synth/rishi_cdeq.v \
                   --out $out/eco-early -j 8

# ------------------------------------------------------------ ECO 2 leakage swap
# The swap levels keep the RTL and bench of cdeq_stream and rishi_cdeq_eco1,
# whose bench, coverage and mutants run above; here their own lock and
# design checks, and constraints and taps on the synthesized netlists.
step eco2-function   signoff run signoff/cdeq_stream_eco2.toml --only lock,design \
                     --out $out/eco2-function -j 8
step eco2-top-function signoff run signoff/rishi_cdeq_eco2.toml --only lock,design \
                     --out $out/eco2-top-function -j 8
step eco2-early      signoff run signoff/cdeq_stream_eco2.toml --early build/cdeq_stream/synth/cdeq_stream.v \
                     --out $out/eco2-early -j 8
step eco2-top-early  signoff run signoff/rishi_cdeq_eco2.toml -D stream_views=build/cdeq_stream/views \
                     --early build/rishi_cdeq_eco1/synth/rishi_cdeq.v --out $out/eco2-top-early -j 8

# ------------------------------------------------------------ ECO 3 spare cells
# The same holds for the spare levels: their own lock and design checks,
# and constraints and taps on the synthesized netlists.
step eco3-function   signoff run signoff/cdeq_stream_eco3.toml --only lock,design \
                     --out $out/eco3-function -j 8
step eco3-top-function signoff run signoff/rishi_cdeq_eco3.toml --only lock,design \
                     --out $out/eco3-top-function -j 8
step eco3-early      signoff run signoff/cdeq_stream_eco3.toml --early build/cdeq_stream/synth/cdeq_stream.v \
                     --out $out/eco3-early -j 8
step eco3-top-early  signoff run signoff/rishi_cdeq_eco3.toml -D stream_views=build/cdeq_stream/views \
                     --early build/rishi_cdeq_eco1/synth/rishi_cdeq.v --out $out/eco3-top-early -j 8

# ------------------------------------------------------------ functional ECO 4
# The patched RTL is synthesized on the views of the base partition, which
# the layout steps above write, for the early run.
step eco4-source     make eco4-src
step eco4-function   signoff run signoff/rishi_cdeq_eco4.toml --only lock,design \
                     --out $out/eco4-function -j 8
step eco4-synth      make -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco4/config.mk \
                     PARTITION_VIEWS=build/cdeq_stream/views synth
step eco4-early      signoff run signoff/rishi_cdeq_eco4.toml -D stream_views=build/cdeq_stream/views \
                     --early build/rishi_cdeq_eco4/synth/rishi_cdeq.v --out $out/eco4-early -j 8

# ------------------------------------------------------------ functional ECO 5
step eco5-source     make eco5-src
step eco5-function   signoff run signoff/rishi_cdeq_eco5.toml --only lock,design \
                     --out $out/eco5-function -j 8
step eco5-synth      make -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco5/config.mk \
                     PARTITION_VIEWS=build/cdeq_stream/views synth
step eco5-early      signoff run signoff/rishi_cdeq_eco5.toml -D stream_views=build/cdeq_stream/views \
                     --early build/rishi_cdeq_eco5/synth/rishi_cdeq.v --out $out/eco5-early -j 8

# ------------------------------------------------------------ functional ECO 6
step eco6-source     make eco6-src
step eco6-function   signoff run signoff/rishi_cdeq_eco6.toml --only lock,design \
                     --out $out/eco6-function -j 8
step eco6-synth      make -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco6/config.mk \
                     PARTITION_VIEWS=build/cdeq_stream/views synth
step eco6-early      signoff run signoff/rishi_cdeq_eco6.toml -D stream_views=build/cdeq_stream/views \
                     --early build/rishi_cdeq_eco6/synth/rishi_cdeq.v --out $out/eco6-early -j 8

# ------------------------------------------------------------ functional ECO 7
# The bench, coverage and mutants of ECO 5 and ECO 6 run in make signoff;
# those of the newest RTL run here.
step eco7-source     make eco7-src
step eco7-function   signoff run signoff/rishi_cdeq_eco7.toml --only lock,design,bench,coverage,mutants \
                     --out $out/eco7-function -j 8
step eco7-synth      make -f tools/orfs.mk DESIGN_CONFIG=flow/rishi_cdeq_eco7/config.mk \
                     PARTITION_VIEWS=build/cdeq_stream/views synth
step eco7-early      signoff run signoff/rishi_cdeq_eco7.toml -D stream_views=build/cdeq_stream/views \
                     --early build/rishi_cdeq_eco7/synth/rishi_cdeq.v --out $out/eco7-early -j 8

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
