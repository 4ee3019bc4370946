#!/usr/bin/env bash
# ECO rounds on the routed database. Each round reads the database of the
# round before (the routed one first) with the sign-off extraction of that
# database's final layout, so that the repairs see the parasitics that the
# sign-off will judge. Round k writes 9_route_eco.odb, kept as
# 9_route_eco_k.odb for the next round; the final stage then builds the GDS
# from the last round's database.
#   usage: flow/eco_rounds.sh ROUNDS SIGNOFF_PREFIX
# Run from the project folder by `make eco-rounds`, with FLOW_WORK the build
# that signoff/nowra_qp.toml reads (build/flow).
set -euo pipefail

rounds=$1
prefix=$2
if ! [[ $rounds =~ ^[0-9]+$ ]]; then
    echo "eco_rounds.sh: ROUNDS must be a count, not '$rounds'" >&2
    exit 2
fi
: "${FLOW_WORK:?eco_rounds.sh needs FLOW_WORK}"
: "${RESULTS_DIR:?eco_rounds.sh needs RESULTS_DIR}"
: "${FINAL_DIR:?eco_rounds.sh needs FINAL_DIR}"
# signoff/nowra_qp.toml reads the final database under build/flow.
if [ "$(realpath -m "$FLOW_WORK")" != "$(realpath -m build/flow)" ]; then
    echo "eco_rounds.sh: FLOW_WORK ($FLOW_WORK) is not build/flow, which the sign-off reads" >&2
    exit 2
fi
if [ ! -f "$RESULTS_DIR/9_route.odb" ]; then
    echo "eco_rounds.sh: no routed database $RESULTS_DIR/9_route.odb" >&2
    exit 2
fi

# A database of an earlier set of rounds would otherwise be taken as the
# final stage's source, and a GDS newer than the routed database as up to
# date.
rm -f "$RESULTS_DIR"/9_route_eco*.odb "$FINAL_DIR/nowra_qp.gds"

# The routed database is this script's input, never rebuilt by the inner
# make calls.
keep=(-o "$RESULTS_DIR/9_route.odb")
input=9_route.odb
for round in $(seq 1 "$rounds"); do
    make "${keep[@]}" FLOW_WORK="$FLOW_WORK" final
    out="$prefix$round"
    signoff run signoff/nowra_qp.toml --only parasitics --out "$out" -j 4 || true
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        if [ ! -s "$out/parasitics/$corner.spef" ]; then
            echo "eco_rounds.sh: round $round has no $corner extraction in $out/parasitics" >&2
            exit 1
        fi
    done
    make "${keep[@]}" FLOW_WORK="$FLOW_WORK" eco ECO_INPUT="$input" ECO_SPEF_DIR="$PWD/$out/parasitics"
    cp "$RESULTS_DIR/9_route_eco.odb" "$RESULTS_DIR/9_route_eco_$round.odb"
    input="9_route_eco_$round.odb"
    echo "eco_rounds.sh: round $round of $rounds done"
done
make "${keep[@]}" FLOW_WORK="$FLOW_WORK" final
