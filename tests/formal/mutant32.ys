read_slang --top sequencer -j 1 --ignore-timing --ignore-assertions seq_probe.sv
proc
flatten
opt_clean
delete -output
expose w:probe_lane2_final w:probe_lane2_exclusive w:probe_source_final
opt -fast
memory -nomap
memory_map
async2sync
opt -fast
dffunmap
sat -verify -seq 2 -prove-skip 1 -prove probe_lane2_final 0 -show probe_lane2_final,probe_lane2_exclusive,probe_source_final
