read_slang --top sequencer -j 1 --ignore-timing --ignore-assertions seq_probe.sv
proc
flatten
opt_clean
delete -output
expose w:probe_tail_ok w:probe_tail_hazard
opt -fast
memory -nomap
memory_map
async2sync
opt -fast
dffunmap
sat -verify -tempinduct -prove probe_tail_ok 1 -prove probe_tail_hazard 0 -set-init-zero -maxsteps 8
