#!/usr/bin/env bash
# Proofs that the terms which mutants 32 and 103 of the sign-off draw for
# 0440257 and mutant 27 of the draw for 2a3776a change are never read with
# a value that matters (doc/plan.rst, Verification).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"
cd "$out"

# The probes go in front of the sequencer's endmodule.
python3 - "$root/rtl/sequencer.sv" "$root/tests/formal/sequencer_probes.svh" seq_probe.sv <<'PY'
import sys
rtl, probes, target = sys.argv[1:]
text = open(rtl).read()
end = text.rstrip().rfind('endmodule')
if end < 0:
    sys.exit('no endmodule in ' + rtl)
open(target, 'w').write(text[:end] + open(probes).read() + '\n' + text[end:])
PY
[ -s seq_probe.sv ] || { echo "FAIL mutant proofs: no probe copy of the sequencer"; exit 1; }

failed=0
for proof in mutant32 mutant103 mutant27; do
    if timeout 1800 yosys -q -l $proof.log -s "$root/tests/formal/$proof.ys" > /dev/null 2>&1 \
            && grep -q 'SUCCESS!' $proof.log && ! grep -q 'FAIL!' $proof.log; then
        echo "PASS $proof"
    else
        echo "FAIL $proof, see $out/$proof.log"
        failed=1
    fi
done

# Without the reset state or the invariant the same probes must fail, which
# shows that they are connected.
timeout 1800 yosys -q -l free_state.log -s "$root/tests/formal/free_state.ys" > /dev/null 2>&1
models=$(grep -c 'model found: FAIL!' free_state.log)
induction=$(grep -c 'Reached maximum number of time steps -> proof failed' free_state.log)
if [ "$models" -eq 3 ] && [ "$induction" -eq 1 ]; then
    echo "PASS free-state probes fail as they must (3 models, 1 induction without the invariant)"
else
    echo "FAIL free-state probes: $models models and $induction failed inductions of 3 and 1, see $out/free_state.log"
    failed=1
fi
exit $failed
