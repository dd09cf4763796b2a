# ---------------------------------------------------------------------------
# tdma_common.toml    sign-off settings shared by both revisions
# ---------------------------------------------------------------------------

# Included by tdma.toml and tdma_b.toml after the limits file of their own
# name.
design  = "design.json"

# The audit of the constraints times every port in both modes, which took
# 100 minutes at 110,000 instances, over the default time-out of 60.
patience = 3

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
# Power
# ---------------------------------------------------------------------------

# The supply enters through the M9 straps from flip-chip bumps above the
# block: 16 um pads 25 um apart in two rows (y = 30 and 90 um), VDD and VSS
# in turn and staggered from row to row, so that each rail has a bump every
# 50 um along a row. Each pad feeds the straps of its rail that lie under
# it, at its centre and 6 um either side. The straps sit at x = 5.68 um
# (VDD) and 3.08 um (VSS) plus multiples of the 5.4 um pitch of the grid.
# The B stepping keeps the width and these straps, and both rows lie inside
# its 116.91 um height, so the same points feed it.
[power]
sources.VDD = [
    ["M9", 16.48, 24.0], ["M9", 16.48, 30.0], ["M9", 16.48, 36.0], ["M9", 21.88, 24.0],
    ["M9", 21.88, 30.0], ["M9", 21.88, 36.0], ["M9", 65.08, 24.0], ["M9", 65.08, 30.0],
    ["M9", 65.08, 36.0], ["M9", 70.48, 24.0], ["M9", 70.48, 30.0], ["M9", 70.48, 36.0],
    ["M9", 75.88, 24.0], ["M9", 75.88, 30.0], ["M9", 75.88, 36.0], ["M9", 113.68, 24.0],
    ["M9", 113.68, 30.0], ["M9", 113.68, 36.0], ["M9", 119.08, 24.0], ["M9", 119.08, 30.0],
    ["M9", 119.08, 36.0], ["M9", 124.48, 24.0], ["M9", 124.48, 30.0], ["M9", 124.48, 36.0],
    ["M9", 167.68, 24.0], ["M9", 167.68, 30.0], ["M9", 167.68, 36.0], ["M9", 173.08, 24.0],
    ["M9", 173.08, 30.0], ["M9", 173.08, 36.0], ["M9", 216.28, 24.0], ["M9", 216.28, 30.0],
    ["M9", 216.28, 36.0], ["M9", 221.68, 24.0], ["M9", 221.68, 30.0], ["M9", 221.68, 36.0],
    ["M9", 227.08, 24.0], ["M9", 227.08, 30.0], ["M9", 227.08, 36.0], ["M9", 264.88, 24.0],
    ["M9", 264.88, 30.0], ["M9", 264.88, 36.0], ["M9", 270.28, 24.0], ["M9", 270.28, 30.0],
    ["M9", 270.28, 36.0], ["M9", 275.68, 24.0], ["M9", 275.68, 30.0], ["M9", 275.68, 36.0],
    ["M9", 313.48, 24.0], ["M9", 313.48, 30.0], ["M9", 313.48, 36.0], ["M9", 318.88, 24.0],
    ["M9", 318.88, 30.0], ["M9", 318.88, 36.0], ["M9", 324.28, 24.0], ["M9", 324.28, 30.0],
    ["M9", 324.28, 36.0], ["M9", 367.48, 24.0], ["M9", 367.48, 30.0], ["M9", 367.48, 36.0],
    ["M9", 372.88, 24.0], ["M9", 372.88, 30.0], ["M9", 372.88, 36.0], ["M9", 416.08, 24.0],
    ["M9", 416.08, 30.0], ["M9", 416.08, 36.0], ["M9", 421.48, 24.0], ["M9", 421.48, 30.0],
    ["M9", 421.48, 36.0], ["M9", 426.88, 24.0], ["M9", 426.88, 30.0], ["M9", 426.88, 36.0],
    ["M9", 464.68, 24.0], ["M9", 464.68, 30.0], ["M9", 464.68, 36.0], ["M9", 470.08, 24.0],
    ["M9", 470.08, 30.0], ["M9", 470.08, 36.0], ["M9", 475.48, 24.0], ["M9", 475.48, 30.0],
    ["M9", 475.48, 36.0], ["M9", 38.08, 84.0], ["M9", 38.08, 90.0], ["M9", 38.08, 96.0],
    ["M9", 43.48, 84.0], ["M9", 43.48, 90.0], ["M9", 43.48, 96.0], ["M9", 48.88, 84.0],
    ["M9", 48.88, 90.0], ["M9", 48.88, 96.0], ["M9", 92.08, 84.0], ["M9", 92.08, 90.0],
    ["M9", 92.08, 96.0], ["M9", 97.48, 84.0], ["M9", 97.48, 90.0], ["M9", 97.48, 96.0],
    ["M9", 140.68, 84.0], ["M9", 140.68, 90.0], ["M9", 140.68, 96.0], ["M9", 146.08, 84.0],
    ["M9", 146.08, 90.0], ["M9", 146.08, 96.0], ["M9", 151.48, 84.0], ["M9", 151.48, 90.0],
    ["M9", 151.48, 96.0], ["M9", 189.28, 84.0], ["M9", 189.28, 90.0], ["M9", 189.28, 96.0],
    ["M9", 194.68, 84.0], ["M9", 194.68, 90.0], ["M9", 194.68, 96.0], ["M9", 200.08, 84.0],
    ["M9", 200.08, 90.0], ["M9", 200.08, 96.0], ["M9", 237.88, 84.0], ["M9", 237.88, 90.0],
    ["M9", 237.88, 96.0], ["M9", 243.28, 84.0], ["M9", 243.28, 90.0], ["M9", 243.28, 96.0],
    ["M9", 248.68, 84.0], ["M9", 248.68, 90.0], ["M9", 248.68, 96.0], ["M9", 291.88, 84.0],
    ["M9", 291.88, 90.0], ["M9", 291.88, 96.0], ["M9", 297.28, 84.0], ["M9", 297.28, 90.0],
    ["M9", 297.28, 96.0], ["M9", 340.48, 84.0], ["M9", 340.48, 90.0], ["M9", 340.48, 96.0],
    ["M9", 345.88, 84.0], ["M9", 345.88, 90.0], ["M9", 345.88, 96.0], ["M9", 351.28, 84.0],
    ["M9", 351.28, 90.0], ["M9", 351.28, 96.0], ["M9", 389.08, 84.0], ["M9", 389.08, 90.0],
    ["M9", 389.08, 96.0], ["M9", 394.48, 84.0], ["M9", 394.48, 90.0], ["M9", 394.48, 96.0],
    ["M9", 399.88, 84.0], ["M9", 399.88, 90.0], ["M9", 399.88, 96.0], ["M9", 443.08, 84.0],
    ["M9", 443.08, 90.0], ["M9", 443.08, 96.0], ["M9", 448.48, 84.0], ["M9", 448.48, 90.0],
    ["M9", 448.48, 96.0]
]
sources.VSS = [
    ["M9", 40.88, 24.0], ["M9", 40.88, 30.0], ["M9", 40.88, 36.0], ["M9", 46.28, 24.0],
    ["M9", 46.28, 30.0], ["M9", 46.28, 36.0], ["M9", 51.68, 24.0], ["M9", 51.68, 30.0],
    ["M9", 51.68, 36.0], ["M9", 89.48, 24.0], ["M9", 89.48, 30.0], ["M9", 89.48, 36.0],
    ["M9", 94.88, 24.0], ["M9", 94.88, 30.0], ["M9", 94.88, 36.0], ["M9", 100.28, 24.0],
    ["M9", 100.28, 30.0], ["M9", 100.28, 36.0], ["M9", 138.08, 24.0], ["M9", 138.08, 30.0],
    ["M9", 138.08, 36.0], ["M9", 143.48, 24.0], ["M9", 143.48, 30.0], ["M9", 143.48, 36.0],
    ["M9", 148.88, 24.0], ["M9", 148.88, 30.0], ["M9", 148.88, 36.0], ["M9", 192.08, 24.0],
    ["M9", 192.08, 30.0], ["M9", 192.08, 36.0], ["M9", 197.48, 24.0], ["M9", 197.48, 30.0],
    ["M9", 197.48, 36.0], ["M9", 240.68, 24.0], ["M9", 240.68, 30.0], ["M9", 240.68, 36.0],
    ["M9", 246.08, 24.0], ["M9", 246.08, 30.0], ["M9", 246.08, 36.0], ["M9", 251.48, 24.0],
    ["M9", 251.48, 30.0], ["M9", 251.48, 36.0], ["M9", 289.28, 24.0], ["M9", 289.28, 30.0],
    ["M9", 289.28, 36.0], ["M9", 294.68, 24.0], ["M9", 294.68, 30.0], ["M9", 294.68, 36.0],
    ["M9", 300.08, 24.0], ["M9", 300.08, 30.0], ["M9", 300.08, 36.0], ["M9", 337.88, 24.0],
    ["M9", 337.88, 30.0], ["M9", 337.88, 36.0], ["M9", 343.28, 24.0], ["M9", 343.28, 30.0],
    ["M9", 343.28, 36.0], ["M9", 348.68, 24.0], ["M9", 348.68, 30.0], ["M9", 348.68, 36.0],
    ["M9", 391.88, 24.0], ["M9", 391.88, 30.0], ["M9", 391.88, 36.0], ["M9", 397.28, 24.0],
    ["M9", 397.28, 30.0], ["M9", 397.28, 36.0], ["M9", 440.48, 24.0], ["M9", 440.48, 30.0],
    ["M9", 440.48, 36.0], ["M9", 445.88, 24.0], ["M9", 445.88, 30.0], ["M9", 445.88, 36.0],
    ["M9", 451.28, 24.0], ["M9", 451.28, 30.0], ["M9", 451.28, 36.0], ["M9", 13.88, 84.0],
    ["M9", 13.88, 90.0], ["M9", 13.88, 96.0], ["M9", 19.28, 84.0], ["M9", 19.28, 90.0],
    ["M9", 19.28, 96.0], ["M9", 24.68, 84.0], ["M9", 24.68, 90.0], ["M9", 24.68, 96.0],
    ["M9", 67.88, 84.0], ["M9", 67.88, 90.0], ["M9", 67.88, 96.0], ["M9", 73.28, 84.0],
    ["M9", 73.28, 90.0], ["M9", 73.28, 96.0], ["M9", 116.48, 84.0], ["M9", 116.48, 90.0],
    ["M9", 116.48, 96.0], ["M9", 121.88, 84.0], ["M9", 121.88, 90.0], ["M9", 121.88, 96.0],
    ["M9", 165.08, 84.0], ["M9", 165.08, 90.0], ["M9", 165.08, 96.0], ["M9", 170.48, 84.0],
    ["M9", 170.48, 90.0], ["M9", 170.48, 96.0], ["M9", 175.88, 84.0], ["M9", 175.88, 90.0],
    ["M9", 175.88, 96.0], ["M9", 213.68, 84.0], ["M9", 213.68, 90.0], ["M9", 213.68, 96.0],
    ["M9", 219.08, 84.0], ["M9", 219.08, 90.0], ["M9", 219.08, 96.0], ["M9", 224.48, 84.0],
    ["M9", 224.48, 90.0], ["M9", 224.48, 96.0], ["M9", 267.68, 84.0], ["M9", 267.68, 90.0],
    ["M9", 267.68, 96.0], ["M9", 273.08, 84.0], ["M9", 273.08, 90.0], ["M9", 273.08, 96.0],
    ["M9", 316.28, 84.0], ["M9", 316.28, 90.0], ["M9", 316.28, 96.0], ["M9", 321.68, 84.0],
    ["M9", 321.68, 90.0], ["M9", 321.68, 96.0], ["M9", 327.08, 84.0], ["M9", 327.08, 90.0],
    ["M9", 327.08, 96.0], ["M9", 364.88, 84.0], ["M9", 364.88, 90.0], ["M9", 364.88, 96.0],
    ["M9", 370.28, 84.0], ["M9", 370.28, 90.0], ["M9", 370.28, 96.0], ["M9", 375.68, 84.0],
    ["M9", 375.68, 90.0], ["M9", 375.68, 96.0], ["M9", 413.48, 84.0], ["M9", 413.48, 90.0],
    ["M9", 413.48, 96.0], ["M9", 418.88, 84.0], ["M9", 418.88, 90.0], ["M9", 418.88, 96.0],
    ["M9", 424.28, 84.0], ["M9", 424.28, 90.0], ["M9", 424.28, 96.0], ["M9", 467.48, 84.0],
    ["M9", 467.48, 90.0], ["M9", 467.48, 96.0], ["M9", 472.88, 84.0], ["M9", 472.88, 90.0],
    ["M9", 472.88, 96.0]
]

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
reason = "one-bit toggles of the two two-phase handshakes between the fabric and DMA domains, each into a two-flop synchronizer"

# Words held stable from their request toggle until the acknowledge returns
[[crossing]]
scheme = "qualified"
from   = ["u_frontend/hold_id*", "u_frontend/hold_word*", "u_frontend/cpl_hold*"]
reason = "descriptor and completion holding registers, read only after the request toggle has passed its synchronizer"
