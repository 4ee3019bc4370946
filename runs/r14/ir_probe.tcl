# Relative IR probe on a placed database (run r14). Run from the project root:
#   make --eval 'x: ; PROBE_ODB=<odb> PROBE_OUT=<stem> openroad -exit -no_init -threads 3 runs/r14/ir_probe.tcl' x FLOW_WORK=<build>
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
# One load for both grids, spread over the standard cells by area
set total 0.0
foreach inst [$block getInsts] { set m [$inst getMaster]; if {[$m isCore]} { set total [expr {$total + [$m getWidth] * double([$m getHeight])}] } }
foreach inst [$block getInsts] { set m [$inst getMaster]; if {[$m isCore]} { psm::set_inst_power $inst [sta::cmd_scene] [expr {0.155 * [$m getWidth] * double([$m getHeight]) / $total}] } }
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0 Metal4 0.103 Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145} {
    [$tech findLayer $layer] setResistance $ohms
}
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
    odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach box {{1130000 2670000 1200000 2740000} {2093000 70000 2163000 140000} {509000 70000 579000 140000} {2670000 545000 2740000 615000} {70000 545000 140000 615000}} {
    odb::dbBox_create $pin [$tech findLayer TopMetal2] {*}$box
}
$pin setPlacementStatus FIRM
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -enable_em -em_outfile $::env(PROBE_OUT).current.csv -voltage_file $::env(PROBE_OUT).voltage.csv
