include = "signoff/hcs_top.limits.toml"
design = "designs/hcs_top.json"
patience = 4

[files]
synth = "build/hcs_top/results/asap7/hcs_top/base/1_2_yosys.v"
odb = "build/hcs_top/results/asap7/hcs_top/base/6_final.odb"
gds = "build/hcs_top/results/asap7/hcs_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Bank partition, hardened: abstract and one Liberty view per corner from the bank's own database
[[macro]]
name = "hcs_bank"
lef = "build/hcs_bank/views/hcs_bank.lef"
lib = { slow = "build/hcs_bank/views/hcs_bank_slow.lib", typical = "build/hcs_bank/views/hcs_bank_typ.lib", fast = "build/hcs_bank/views/hcs_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hcs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcs_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after global placement"

# Resets enter through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer in its own domain and stretched there"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan shift holds both resets inactive; the shift paths are tested by the scan shift simulation"

# APB bridge handshake, four-phase, one synchronizer each way
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*", "core_rst*"]
reason = "request and acknowledge levels of the four-phase handshake, and the core reset seen by the APB side"

# Address, data and answer are held stable by the handshake while the other side samples them
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write*", "u_apb_bridge.hold_addr*", "u_apb_bridge.hold_wdata*", "u_apb_bridge.answer_error*", "u_apb_bridge.answer_data*"]
reason = "held by the four-phase handshake until the synchronized acknowledge or request changes"
