#!/bin/bash
# Metal-only route of a few crossbar nets on a copy of a routed database
# Usage: run.sh FINAL_ODB VIEWS_DIR WORK_DIR [NET_COUNT]
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FINAL_ODB VIEWS_DIR WORK_DIR [NET_COUNT]" >&2
  exit 2
fi
export RDN_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
source_odb=$(realpath "$1")
views=$(realpath "$2")
work=$3
mkdir -p "$work"
work=$(realpath "$work")
openroad="openroad -exit -no_init -threads ${RDN_THREADS:-4}"
here=$RDN_ROOT/tests/metal_route
failed=0

expect() {
  if grep -qF -- "$2" "$1"; then
    echo "ok: $2"
  else
    echo "missing from $1: $2"
    failed=1
  fi
}

# Input
RDN_TEST_SOURCE=$source_odb RDN_TEST_NETS=${4:-8} RDN_TEST_OUT=$work \
  $openroad "$here/prepare.tcl" 2>&1 | tee "$work/prepare.log"

# Route
# The source database is also the base, so li1, mcon, via4 and met5 must
# come out unchanged. Each check must then fail once on a bad input.
route() {
  RDN_METAL_IN=$work/in.odb RDN_METAL_NETS=$1 RDN_METAL_OUT=$2 RDN_METAL_BASE=$source_odb \
    RDN_VIEWS=$views $openroad "$RDN_ROOT/flow/eco_metal_route.tcl"
}
route "$work/nets.txt" "$work/out" 2>&1 | tee "$work/route.log"

record=$work/out/shapes.rpt
expect "$record" "failures: 0"
expect "$record" "router markers: 0"
for layer in li1 mcon via4 met5; do
  if grep -qE "^$layer +0 +0$" "$record"; then
    echo "ok: $layer unchanged"
  else
    echo "$layer changed or missing in $record"
    failed=1
  fi
done
if grep -qE "^held nets compared: [0-9]+, changed: 0$" "$record"; then
  echo "ok: no held net changed"
else
  echo "held nets changed or not counted in $record"
  failed=1
fi
layers=$(sed -n 's/^layers changed: //p' "$record")
case " $layers " in
  "  " | " none ") echo "no layer changed, so nothing was routed"; failed=1 ;;
esac
for layer in $layers; do
  case $layer in
    met1|met2|met3|met4|via|via2|via3) ;;
    *) echo "layer $layer changed"; failed=1 ;;
  esac
done

# Bad results
# The checks run on a result with one held wire moved, and then on one with
# the power grid, a changed net, another changed net and a cell broken.
check_bad() {
  local name=$1 breaks=$2 base=$3
  RDN_TEST_OUT=$work RDN_TEST_BREAK=$breaks RDN_TEST_BAD=$work/$name.odb \
    $openroad "$here/perturb.tcl" 2>&1 | tee "$work/$name.break.log"
  if RDN_METAL_CHECK=$work/$name.odb RDN_METAL_IN=$work/in.odb RDN_METAL_NETS=$work/nets.txt \
      RDN_METAL_BASE=$base RDN_METAL_RECORD=$work/$name.rpt \
      $openroad "$RDN_ROOT/flow/eco_metal_check.tcl" > "$work/$name.log" 2>&1; then
    echo "the checks passed the bad result $name"
    failed=1
  fi
}
broken() {
  sed -n "s/^broken: $2 //p" "$work/$1.break.log"
}

check_bad held held ""
held=$(broken held held)
expect "$work/held.log" "FAIL: wire of held net $held changed"
expect "$work/held.rpt" "failures: 1"

check_bad several "special open unrouted cell" "$source_odb"
expect "$work/several.log" "FAIL: special wiring of net $(broken several special) changed"
expect "$work/several.log" "FAIL: changed net $(broken several open) is open: pin "
expect "$work/several.log" "FAIL: changed net $(broken several unrouted) has no routed wire"
expect "$work/several.log" "FAIL: cell $(broken several cell) differs from the input"
expect "$work/several.log" "FAIL: held layer li1 changed"
expect "$work/several.log" "FAIL: held layer mcon changed"

# Bad runs
# A net that still has its wire is refused, and the router's first pass
# alone leaves markers, which must stop the run.
{ cat "$work/nets.txt"; echo "$held"; } > "$work/nets_wired.txt"
if route "$work/nets_wired.txt" "$work/out_wired" > "$work/wired.log" 2>&1; then
  echo "the route took a net that still has a wire"
  failed=1
fi
expect "$work/wired.log" "changed net $held still has a wire"

if DETAILED_ROUTE_END_ITERATION=1 route "$work/nets.txt" "$work/out_markers" > "$work/markers.log" 2>&1; then
  echo "the route passed after the router's first pass alone; no marker was left to test with"
  failed=1
fi
expect "$work/markers.log" "DRC markers, see $work/out_markers/route_drc.rpt"

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
