include = ["signoff/munia_me.limits.toml", "signoff/munia_me.common.toml"]

# Recovery results and the closed database they start from; -D names others
[vars]
results = "build/flow/results/asap7/munia_me/recovery"
closed = "build/flow/results/asap7/munia_me/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Vt swaps only: every cell keeps its place, its footprint and its wires
[frozen]
start = "$closed/6_final.odb"
keep = ["logic", "ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the recovery swaps cells between Vt flavors of the same footprint, so no cell moves and no net is routed again"

# TT leakage below the closed block's, 1.0704 mW (leakage_power_mw of the
# sign-off run on the ECO database of run r18, release 1.3: 1.07047 mW)
[[goal]]
figure = "leakage_power_mw"
max = 1.0704
