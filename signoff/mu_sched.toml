include = "signoff/mu_sched.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mu_sched/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mu_sched/base/6_final.odb"
gds = "build/flow/results/asap7/mu_sched/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mu_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mu_sched.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every burst beat as a single transfer and gives every protection class the same access"

[power]
workload = "test=workload"
