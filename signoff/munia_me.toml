include = ["signoff/munia_me.limits.toml", "signoff/munia_me.common.toml"]

# Flow results; -D results=... names another build folder or the eco variant
[vars]
results = "build/flow/results/asap7/munia_me/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Pins at release 1.1's places: the start is release 1.1's die, rows and
# pins from 3_2_place_iop, which flow/pin_file.tcl wrote
[frozen]
start = "flow/die_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block is placed four times on the chip, so its pins stay where release 1.1 put them"

# Own checks seen failing on a bad input
[[fault]]
name = "unreset_result_spare"
patch = "tests/faults/unreset_result_spare.patch"
command = "make xcheck"
says = "res_valid is x"

[[fault]]
name = "lvt_to_slvt"
build = "openroad -exit -no_splash -threads 2 tests/faults/swap_vt.tcl"
needs = ["build/flow/results/asap7/munia_me/base/3_place.odb"]
command = "env VT_MIX_INPUT=build/flow/results/asap7/munia_me/base/3_place.odb openroad -exit -no_splash -threads 2 tests/checks/vt_mix.tcl"
says = "(at most 25%) FAIL"

[[fault]]
name = "rvt_to_lvt"
build = "env SWAP_VT_FROM=R SWAP_VT_TO=L openroad -exit -no_splash -threads 2 tests/faults/swap_vt.tcl"
needs = ["build/flow/results/asap7/munia_me/base/3_place.odb"]
command = "env VT_MIX_INPUT=build/flow/results/asap7/munia_me/base/3_place.odb VT_MIX_AFTER_RECOVERY=1 openroad -exit -no_splash -threads 2 tests/checks/vt_mix.tcl"
says = "(at least 35% after recovery) FAIL"

[[fault]]
name = "unbalanced_scan_chains"
build = "openroad -exit -no_splash -threads 2 tests/faults/move_scan_segment.tcl"
needs = ["build/flow/results/asap7/munia_me/base/4_cts.odb", "build/flow/reports/asap7/munia_me/base/scan_chains.txt"]
command = "env CHECK_ODB=build/flow/results/asap7/munia_me/base/4_cts.odb openroad -exit -no_splash -threads 2 tests/scan/check_chains.tcl"
says = "is over 5%"

[[fault]]
name = "spare_flop_of_another_master"
build = "openroad -exit -no_splash -threads 2 tests/faults/spare_flop_master.tcl"
needs = ["build/flow/results/asap7/munia_me/base/3_place.odb", "build/flow/results/asap7/munia_me/base/2_1_floorplan.odb"]
command = "make floorplan-check"
says = "hold state and are not SDFHx1_ASAP7_75t_R spare_"

[[fault]]
name = "revision_bit_on_wrong_tie"
build = "openroad -exit -no_splash -threads 2 tests/faults/revision_tie.tcl"
needs = ["build/flow/results/asap7/munia_me/base/3_place.odb", "build/flow/results/asap7/munia_me/base/2_1_floorplan.odb"]
command = "make floorplan-check"
says = "not revision_3_lo alone"

[[fault]]
name = "revision_tie_missing"
build = "env REVISION_FAULT=missing openroad -exit -no_splash -threads 2 tests/faults/revision_tie.tcl"
needs = ["build/flow/results/asap7/munia_me/base/3_place.odb", "build/flow/results/asap7/munia_me/base/2_1_floorplan.odb"]
command = "make floorplan-check"
says = "revision_6_hi is missing"

[[fault]]
name = "functional_flop_off_chain"
build = "openroad -exit -no_splash -threads 2 tests/faults/unstitch_flop.tcl"
needs = ["build/flow/results/asap7/munia_me/base/4_cts.odb"]
command = "env CHECK_ODB=build/flow/results/asap7/munia_me/base/4_cts.odb openroad -exit -no_splash -threads 2 tests/scan/check_chains.tcl"
says = "scan flops are on no chain, such as u_result_formatter"

[[fault]]
name = "tied_clock_on_functional_flop"
build = "openroad -exit -no_splash -threads 2 tests/faults/tie_flop_clock.tcl"
needs = ["build/flow/results/asap7/munia_me/base/4_cts.odb"]
command = "openroad -exit -no_splash -threads 2 tests/faults/restitch.tcl"
says = "from no clock port, neither clk nor cfg_clk"
