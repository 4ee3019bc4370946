read_slang --top sequencer -j 1 --ignore-timing --ignore-assertions seq_probe.sv
proc
flatten
opt_clean
delete -output
expose w:probe_vb_ok w:probe_vb_fresh
opt -fast
memory -nomap
memory_map
async2sync
opt -fast
dffunmap
sat -verify -tempinduct -prove probe_vb_ok 1 -set-init-zero -maxsteps 8
