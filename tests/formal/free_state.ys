read_slang --top sequencer -j 1 --ignore-timing --ignore-assertions seq_probe.sv
proc
flatten
opt_clean
delete -output
expose w:probe_lane2_final w:probe_tail_ok w:probe_tail_hazard w:probe_vb_ok w:probe_vb_fresh
opt -fast
memory -nomap
memory_map
async2sync
opt -fast
dffunmap
sat -seq 1 -prove probe_lane2_final 0
sat -seq 1 -prove probe_tail_hazard 0
sat -seq 1 -prove probe_vb_ok 1
sat -tempinduct -prove probe_tail_hazard 0 -set-init-zero -maxsteps 3
