include = "signoff/nowra_qp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/nowra_qp.odb"
gds = "build/flow/final/nowra_qp.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

# CORNERS
# The pads' Liberty comes with the core supply of each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The platform's copy of this Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, so the kit's SRAM folder is named for every view.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# PORTS
# Every input sees a board driver of the strength the SDC gives. test_mode
# is static: every mode holds it by case analysis.
[[timing.port]]
name = ["clk", "rx_clk", "rx_data*", "rx_valid", "rst_n", "trst_n", "tck", "tms", "tdi", "test_mode", "scan_en"]
driver = "sg13g2_buf_8"

# tms and tdi are sampled on the rising edge of tck and tdo is launched on
# its falling edge. The tester's budget is 40% of the 50 ns period in and 30% out.
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 15.0]
load_ff = 10000

# During shift the tester drives the scan inputs and scan_en and samples the
# scan outputs against clk at 50 ns, with 20% of the period on each side.
# tx_clk forwards clk then and is held to the same budget.
[[timing.port]]
name = ["rx_data*", "rx_valid", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_clk"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# The status pins drive an LED or an interrupt line that samples at no clock
# of the chip, so they carry a bound and a board load but no budget.
[[timing.port]]
name = ["status_busy", "status_error"]
load_ff = 10000

# The output pads' own Liberty limits stop below a board's 10 pF, which
# their delay tables still cover.
[[timing.macro_pin]]
name = ["u_pad_tx_data*/pad", "u_pad_tx_valid/pad", "u_pad_tx_clk/pad", "u_pad_tdo/pad", "u_pad_status_busy/pad", "u_pad_status_error/pad"]
reason = "a 10 pF board load lies above the pad's max_capacitance but inside its tables"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chain muxes and the shift enable gate are added after synthesis"

# RETIMED
[[retimed]]
registers = ["u_core.u_mbist.state", "u_core.u_mbist.element", "u_core.park", "u_core.bist_men", "u_core.u_mbist.bist_men"]
reason = "Yosys recodes the MBIST state one-hot and merges park into running and element[0] into write_value. The bist_men flops keep their names but follow the recoded state, and pairing them by behaviour showed false differences at every BIST_MEN pin and bank clock gate."

[[retimed]]
registers = ["u_core.u_angle.core_at", "u_core.u_angle.pivot_at", "u_core.u_angle.recip_at", "u_core.u_angle.pick_a",
             "u_core.u_angle.pick_b", "u_core.u_angle.pick_c", "u_core.u_angle.operand_raw"]
reason = "Each operand select loads the same next state as a step flop (pick_a[0] and pivot_at[1], pick_b[3] and core_at[2], pick_a[10] and core_at[21]), and Yosys keeps one flop of each pair under either name. Listing only the lost bits left the rest of these vectors to a state coding that clashed."

[[retimed]]
registers = ["u_core.u_angle.s1_product_rows[0][48]", "u_core.u_angle.s1_product_rows[1]", "u_core.u_angle.s1_product_rows[2]",
             "u_core.u_sequencer.candidate_position"]
reason = "Yosys maps these arrays as memories and names every flop after word 0, so s1_product_rows[r][b] becomes s1_product_rows[0][51r+b] and candidate_position[r][b] becomes candidate_position[0][4r+b]. Row 0 bit 48 has no flop of its own."

[[retimed]]
registers = ["u_core.u_angle.seed_slope[26]", "u_core.u_angle.seed_slope[27]", "u_core.u_angle.seed_slope[28]",
             "u_core.u_angle.seed_slope[29]", "u_core.u_angle.seed_slope[31]", "u_core.u_angle.mul_exponent_plain[10]"]
reason = "These seed_slope bits are the same in all 64 seed table entries, so their unreset flops become constants. The sign bit of mul_exponent_plain always equals bit 9 and shares its flop."

[[retimed]]
registers = ["u_core.u_sequencer.dot_reads"]
reason = "Some enable and address bits of dot_reads always equal others, and Yosys keeps one flop for each set (dot_reads[39] also drives dot_reads[132]). Listing only the ten lost bits left the rest of the vector to a state coding that showed false differences at read_address and read_enable."

[[retimed]]
registers = ["u_core.u_sequencer.pass_pending_k[5]", "u_core.u_sequencer.pass_pending_k[6]", "u_core.u_sequencer.pass_pending_k[7]",
             "u_core.u_sequencer.pass_pending_k[8]", "u_core.u_sequencer.pass_pending_k[10]", "u_core.u_sequencer.pass_pending_k[11]",
             "u_core.u_sequencer.pass_pending_k[12]", "u_core.u_sequencer.pass_pending_k[13]",
             "u_core.op_a[1]", "u_core.op_c[5]", "u_core.op_c[10]", "u_core.op_c[12]", "u_core.op_c[17]", "u_core.op_c[19]",
             "u_core.op_late_b[5]"]
reason = "Yosys merges flops that load the same value in the same cycle and keeps one name. The three lanes load pass_pending_k from pass_next together, and operand fields share flops (op_a[1] with op_hold_index[0], op_c[5] with op_c[3], op_c[10], op_c[12] and op_late_b[5] with op_late_b[3])."

[[retimed]]
registers = ["u_core.u_sequencer.tri_lead[5]", "u_core.u_sequencer.tri_lead[6]", "u_core.u_sequencer.tri_lead[7]",
             "u_core.u_sequencer.tri_lead[8]", "u_core.u_sequencer.tri_mode_issue"]
reason = "Bits 5 to 8 of the solve lead's step_last always load the same value, which is 0 because a step is at most 20 cycles long. Yosys keeps one flop for them, named tri_lead[7] with the output tri_lead[5], and pairing it with tri_lead[7] alone let the proof set that bit while the RTL held the other three at 0, which showed false differences in 27 bits of tri_lead. tri_mode_issue loads tri_mode_request in the same cycles as tri_lead's mode field and shares its two flops."

[[retimed]]
registers = ["u_core.u_sequencer.chain_dx_op", "u_core.u_sequencer.chain_dx_reads"]
reason = "Bits of the dx chain's registered op and reads that always equal one another share flops across both vectors, and Yosys keeps one name for each set (chain_dx_reads[47] also drives chain_dx_op[44])."

[[retimed]]
registers = ["u_core.dx_store_port[2]", "u_core.dx_store_address[5]"]
reason = "In every dx home, bit 2 of the port equals bit 6 of the address and bit 5 of the address equals bit 4, so Yosys keeps dx_store_address[6] and dx_store_address[4] for the pairs."

[[retimed]]
registers = ["u_core.u_ratio.input_num_digits[0]", "u_core.u_ratio.input_num_digits[2]", "u_core.u_ratio.input_num_digits[3]",
             "u_core.u_ratio.input_num_digits[6]", "u_core.u_ratio.input_num_digits[9]", "u_core.u_ratio.input_num_digits[12]",
             "u_core.u_ratio.input_num_digits[15]", "u_core.u_ratio.input_num_digits[18]", "u_core.u_ratio.input_num_digits[21]",
             "u_core.u_ratio.input_num_digits[24]", "u_core.u_ratio.input_num_digits[27]", "u_core.u_ratio.input_num_digits[30]",
             "u_core.u_ratio.input_den_digits[0]", "u_core.u_ratio.input_den_digits[2]", "u_core.u_ratio.input_den_digits[3]",
             "u_core.u_ratio.input_den_digits[6]", "u_core.u_ratio.input_den_digits[9]", "u_core.u_ratio.input_den_digits[12]",
             "u_core.u_ratio.input_den_digits[15]", "u_core.u_ratio.input_den_digits[18]", "u_core.u_ratio.input_den_digits[21]",
             "u_core.u_ratio.input_den_digits[24]", "u_core.u_ratio.input_den_digits[27]", "u_core.u_ratio.input_den_digits[30]"]
reason = "These Booth digit bits are plain copies of significand bits that input_entry loads in the same cycle, and Yosys merges each with the flop that holds that bit."

[[retimed]]
registers = ["u_core.lane[*].u_fma.product_row[48]"]
reason = "Bit 48 of s1_product_sum, named product_row[48] here, always loads the same value as s1_product_carry[48], and Yosys keeps only the carry flop in each lane."

[[retimed]]
registers = ["u_rx_fifo.read_gray[4]", "u_tx_fifo.read_gray[4]", "u_rx_fifo.u_write_pointer_first.async_in[4]",
             "u_tx_fifo.u_write_pointer_first.async_in[4]"]
reason = "The top bit of a Gray pointer equals the top bit of its binary count, and Yosys keeps only the binary flop."

# CROSSINGS
# In test_mode the reset synchronizers are bypassed, and the tester drives
# rst_n with the scan clock stopped, so rst_n reaches every scanned flop
# straight from the pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the interface note has rst_n clear every scanned flop directly in test_mode, with clk stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second", "u_link_reset_sync.u_first", "u_link_reset_sync.u_second"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_request",
        "u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_fifo.read_binary[4]", "u_rx_fifo.write_binary[4]",
        "u_tx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_binary[4]", "u_tx_fifo.write_binary[4]"]
reason = "Gray-coded FIFO pointers (synthesis shares the top bit with the binary count) and the MBIST request, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.fail", "u_core.u_mbist.running"]
reason = "MBIST status, each bit through a sync_2ff chain of its own. done rises two clk cycles after the last fail update, which covers the 7.14 ns bound on each wire and the clock skew between the chains, so a capture that shows done 1 holds every fail flag of the run"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "a FIFO word is read only once the write pointer that covers it has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP and its status synchronizer at once, and tck need not run while it is low"
