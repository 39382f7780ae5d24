include = ["signoff/munia_me.limits.toml", "signoff/munia_me.common.toml"]

# Flow results; -D results=... names another build folder or the eco variant
[vars]
results = "build/flow/results/asap7/munia_me/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
