include = "signoff/pws.limits.toml"
design = "design.json"
patience = 4

# The final database is the ECO's, which copies the routed one when it has
# nothing to repair. -D variant=base reads the routed one before the ECO.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/pws/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pws/$variant/6_final.odb"
gds = "build/flow/results/asap7/pws/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/modes/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/modes/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"
