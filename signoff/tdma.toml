# ---------------------------------------------------------------------------
# tdma.toml    Carballo-TDMA sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/tdma.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tdma.v"
def   = "build/flow/tdma/results/asap7/tdma/base/6_final.def"
gds   = "build/flow/tdma/results/asap7/tdma/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdma_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdma_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's models of these three are empty or have the wrong ports.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched after placement, and scan_out is tied low in the RTL until then; functional mode holds scan_en and test_mode at 0"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
          "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
          "axi_awid", "axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst"]
reason = "fixed by the AXI4 profile of the Carballo-TDMA external interface, section 3.2: bursts are line aligned, 1 to 8 beats of 64 bytes, INCR, and every write uses ID 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "axi_bid", "axi_bresp[0]", "axi_rresp[0]"]
reason = "a transfer is taken on ahb_htrans[1] alone; B responses arrive in write order because every write uses ID 0; SLVERR and DECERR are told apart from OKAY and EXOKAY by bit 1 alone (Carballo-TDMA external interface, sections 3.1 and 3.2)"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["dma_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the two-flop reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["dma_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass the synchronizers and the tester drives them in step with the shift clock"

# Request and acknowledge toggles of the submission and completion handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_frontend/submit_req", "u_frontend/cpl_ack", "u_frontend/submit_ack", "u_frontend/cpl_req"]
reason = "one-bit toggles of the two four-phase handshakes between the fabric and DMA domains, each into a two-flop synchronizer"

# Words held stable from their request toggle until the acknowledge returns
[[crossing]]
scheme = "qualified"
from   = ["u_frontend/hold_id*", "u_frontend/hold_word*", "u_frontend/cpl_hold*"]
reason = "descriptor and completion holding registers, read only after the request toggle has passed its synchronizer"
