# release 1.2: the limit monitor, added as a functional ECO to release 1.1's routed top
include = ["signoff/oic_top.limits.toml", "signoff/oic_top.common.toml"]
design = "build/eco/limit_monitor.json"

[files]
synth = "build/eco/netlist/oic_top.v"
def = "build/oic_top/flow/results/asap7/oic_top/limit_monitor/6_final.def"
gds = "build/oic_top/flow/results/asap7/oic_top/limit_monitor/6_final.gds"

[frozen]
start = "build/oic_top/flow/results/asap7/oic_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_limit_monitor.*"]
reason = "the monitor's flops are new sinks of the clk_core tree, hung on ungated leaves; no start cell is moved or removed"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 600

# about 330 new nets and 170 frozen ones whose pins change, with room for the router's detours
[[goal]]
figure = "nets_rerouted"
max = 800

# release 1.1's 14.97 mW of the top's own cells on the workload at TT, plus 0.3 mW
[[goal]]
figure = "top_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.27
