# =============================================================================
# cranefly_fec.toml : sign-off configuration of the top level
# =============================================================================

include  = ["signoff/cranefly_fec.limits.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/cranefly_fec/results/asap7/cranefly_fec/base/1_2_yosys.v"
odb   = "build/cranefly_fec/results/asap7/cranefly_fec/base/6_final.odb"
gds   = "build/cranefly_fec/results/asap7/cranefly_fec/base/6_final.gds"

[vars]
tile_views = "build/check_tile/views"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cranefly_fec/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cranefly_fec/shift.sdc"]

# Scan ports in the functional mode, where they carry nothing but are timed
# on their chain's clock like the streams
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# -----------------------------------------------------------------------------
# Unused bus bits
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]",
          "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register defines these bits and the ID value has them at 0, so they always read as 0"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
          "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
          "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
          "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
          "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CONTROL takes only hwdata[3:0] and every other register is read-only; htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the registers treat alike"

# -----------------------------------------------------------------------------
# Check tile
# -----------------------------------------------------------------------------

[[macro]]
name = "check_tile"
lef  = "$tile_views/check_tile.lef"
gds  = "$tile_views/check_tile.gds"
lib  = { slow = "$tile_views/check_tile_slow.lib", typical = "$tile_views/check_tile_typical.lib", fast = "$tile_views/check_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asynchronous at the pin and meets only its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in the shift mode the synchronizer's flip-flops are scan flip-flops whose data input is muxed with the chain, and rst_n is held high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_crossing.request*", "u_control_crossing.acknowledge*", "u_status_crossing.request*", "u_status_crossing.acknowledge*"]
reason = "request and acknowledge toggles of the ITERATIONS and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control_crossing.hold*", "u_status_crossing.hold*"]
reason = "handshake data registers, held while a request is outstanding and taken by the receiver after the synchronized request"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's flip-flops become scan flip-flops after synthesis and are stitched into chains 64 to 71 after global placement"

# -----------------------------------------------------------------------------
# Goals of revision 1.2
# -----------------------------------------------------------------------------

# Area and routing recovery with the framer bus over the tile rows: 5% below
# release 1.1's die (67,792.3 um2), less power than run 021 (117.7 mW at TT
# on the workload), and more setup margin than release 1.1 (+8.4 ps at SS).
[[goal]]
figure = "die_area_um2"
max    = 64400

[[goal]]
figure = "power_mw"
max    = 117.69

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Each rail's bumps stand on a 50 um grid, VSS offset from VDD by 25 um both
# ways. A bump feeds the M9 straps of its rail under its 16 um pad, at three
# points along each. The [power] table below is generated from the
# floorplan's M9 straps by scripts/bump_sources.tcl: `make top-bump-sources`
# writes it, and the top's sign-off target fails while it differs.
[power]
sources.VDD = [
  ["M9", 17.740, 17.000],
  ["M9", 17.740, 25.000],
  ["M9", 17.740, 33.000],
  ["M9", 28.540, 17.000],
  ["M9", 28.540, 25.000],
  ["M9", 28.540, 33.000],
  ["M9", 17.740, 67.000],
  ["M9", 17.740, 75.000],
  ["M9", 17.740, 83.000],
  ["M9", 28.540, 67.000],
  ["M9", 28.540, 75.000],
  ["M9", 28.540, 83.000],
  ["M9", 17.740, 117.000],
  ["M9", 17.740, 125.000],
  ["M9", 17.740, 133.000],
  ["M9", 28.540, 117.000],
  ["M9", 28.540, 125.000],
  ["M9", 28.540, 133.000],
  ["M9", 17.740, 167.000],
  ["M9", 17.740, 175.000],
  ["M9", 17.740, 183.000],
  ["M9", 28.540, 167.000],
  ["M9", 28.540, 175.000],
  ["M9", 28.540, 183.000],
  ["M9", 69.040, 17.000],
  ["M9", 69.040, 25.000],
  ["M9", 69.040, 33.000],
  ["M9", 74.440, 17.000],
  ["M9", 74.440, 25.000],
  ["M9", 74.440, 33.000],
  ["M9", 79.840, 17.000],
  ["M9", 79.840, 25.000],
  ["M9", 79.840, 33.000],
  ["M9", 69.040, 67.000],
  ["M9", 69.040, 75.000],
  ["M9", 69.040, 83.000],
  ["M9", 74.440, 67.000],
  ["M9", 74.440, 75.000],
  ["M9", 74.440, 83.000],
  ["M9", 79.840, 67.000],
  ["M9", 79.840, 75.000],
  ["M9", 79.840, 83.000],
  ["M9", 69.040, 117.000],
  ["M9", 69.040, 125.000],
  ["M9", 69.040, 133.000],
  ["M9", 74.440, 117.000],
  ["M9", 74.440, 125.000],
  ["M9", 74.440, 133.000],
  ["M9", 79.840, 117.000],
  ["M9", 79.840, 125.000],
  ["M9", 79.840, 133.000],
  ["M9", 69.040, 167.000],
  ["M9", 69.040, 175.000],
  ["M9", 69.040, 183.000],
  ["M9", 74.440, 167.000],
  ["M9", 74.440, 175.000],
  ["M9", 74.440, 183.000],
  ["M9", 79.840, 167.000],
  ["M9", 79.840, 175.000],
  ["M9", 79.840, 183.000],
  ["M9", 117.640, 17.000],
  ["M9", 117.640, 25.000],
  ["M9", 117.640, 33.000],
  ["M9", 123.040, 17.000],
  ["M9", 123.040, 25.000],
  ["M9", 123.040, 33.000],
  ["M9", 128.440, 17.000],
  ["M9", 128.440, 25.000],
  ["M9", 128.440, 33.000],
  ["M9", 117.640, 67.000],
  ["M9", 117.640, 75.000],
  ["M9", 117.640, 83.000],
  ["M9", 123.040, 67.000],
  ["M9", 123.040, 75.000],
  ["M9", 123.040, 83.000],
  ["M9", 128.440, 67.000],
  ["M9", 128.440, 75.000],
  ["M9", 128.440, 83.000],
  ["M9", 117.640, 117.000],
  ["M9", 117.640, 125.000],
  ["M9", 117.640, 133.000],
  ["M9", 123.040, 117.000],
  ["M9", 123.040, 125.000],
  ["M9", 123.040, 133.000],
  ["M9", 128.440, 117.000],
  ["M9", 128.440, 125.000],
  ["M9", 128.440, 133.000],
  ["M9", 117.640, 167.000],
  ["M9", 117.640, 175.000],
  ["M9", 117.640, 183.000],
  ["M9", 123.040, 167.000],
  ["M9", 123.040, 175.000],
  ["M9", 123.040, 183.000],
  ["M9", 128.440, 167.000],
  ["M9", 128.440, 175.000],
  ["M9", 128.440, 183.000],
  ["M9", 168.940, 17.000],
  ["M9", 168.940, 25.000],
  ["M9", 168.940, 33.000],
  ["M9", 179.740, 17.000],
  ["M9", 179.740, 25.000],
  ["M9", 179.740, 33.000],
  ["M9", 168.940, 67.000],
  ["M9", 168.940, 75.000],
  ["M9", 168.940, 83.000],
  ["M9", 179.740, 67.000],
  ["M9", 179.740, 75.000],
  ["M9", 179.740, 83.000],
  ["M9", 168.940, 117.000],
  ["M9", 168.940, 125.000],
  ["M9", 168.940, 133.000],
  ["M9", 179.740, 117.000],
  ["M9", 179.740, 125.000],
  ["M9", 179.740, 133.000],
  ["M9", 168.940, 167.000],
  ["M9", 168.940, 175.000],
  ["M9", 168.940, 183.000],
  ["M9", 179.740, 167.000],
  ["M9", 179.740, 175.000],
  ["M9", 179.740, 183.000],
  ["M9", 220.240, 17.000],
  ["M9", 220.240, 25.000],
  ["M9", 220.240, 33.000],
  ["M9", 225.640, 17.000],
  ["M9", 225.640, 25.000],
  ["M9", 225.640, 33.000],
  ["M9", 220.240, 67.000],
  ["M9", 220.240, 75.000],
  ["M9", 220.240, 83.000],
  ["M9", 225.640, 67.000],
  ["M9", 225.640, 75.000],
  ["M9", 225.640, 83.000],
  ["M9", 220.240, 117.000],
  ["M9", 220.240, 125.000],
  ["M9", 220.240, 133.000],
  ["M9", 225.640, 117.000],
  ["M9", 225.640, 125.000],
  ["M9", 225.640, 133.000],
  ["M9", 220.240, 167.000],
  ["M9", 220.240, 175.000],
  ["M9", 220.240, 183.000],
  ["M9", 225.640, 167.000],
  ["M9", 225.640, 175.000],
  ["M9", 225.640, 183.000],
  ["M9", 268.840, 17.000],
  ["M9", 268.840, 25.000],
  ["M9", 268.840, 33.000],
  ["M9", 279.640, 17.000],
  ["M9", 279.640, 25.000],
  ["M9", 279.640, 33.000],
  ["M9", 268.840, 67.000],
  ["M9", 268.840, 75.000],
  ["M9", 268.840, 83.000],
  ["M9", 279.640, 67.000],
  ["M9", 279.640, 75.000],
  ["M9", 279.640, 83.000],
  ["M9", 268.840, 117.000],
  ["M9", 268.840, 125.000],
  ["M9", 268.840, 133.000],
  ["M9", 279.640, 117.000],
  ["M9", 279.640, 125.000],
  ["M9", 279.640, 133.000],
  ["M9", 268.840, 167.000],
  ["M9", 268.840, 175.000],
  ["M9", 268.840, 183.000],
  ["M9", 279.640, 167.000],
  ["M9", 279.640, 175.000],
  ["M9", 279.640, 183.000],
  ["M9", 325.540, 17.000],
  ["M9", 325.540, 25.000],
  ["M9", 325.540, 33.000],
  ["M9", 325.540, 67.000],
  ["M9", 325.540, 75.000],
  ["M9", 325.540, 83.000],
  ["M9", 325.540, 117.000],
  ["M9", 325.540, 125.000],
  ["M9", 325.540, 133.000],
  ["M9", 325.540, 167.000],
  ["M9", 325.540, 175.000],
  ["M9", 325.540, 183.000],
]
sources.VSS = [
  ["M9", 44.740, 42.000],
  ["M9", 44.740, 50.000],
  ["M9", 44.740, 58.000],
  ["M9", 55.540, 42.000],
  ["M9", 55.540, 50.000],
  ["M9", 55.540, 58.000],
  ["M9", 44.740, 92.000],
  ["M9", 44.740, 100.000],
  ["M9", 44.740, 108.000],
  ["M9", 55.540, 92.000],
  ["M9", 55.540, 100.000],
  ["M9", 55.540, 108.000],
  ["M9", 44.740, 142.000],
  ["M9", 44.740, 150.000],
  ["M9", 44.740, 158.000],
  ["M9", 55.540, 142.000],
  ["M9", 55.540, 150.000],
  ["M9", 55.540, 158.000],
  ["M9", 93.340, 42.000],
  ["M9", 93.340, 50.000],
  ["M9", 93.340, 58.000],
  ["M9", 98.740, 42.000],
  ["M9", 98.740, 50.000],
  ["M9", 98.740, 58.000],
  ["M9", 104.140, 42.000],
  ["M9", 104.140, 50.000],
  ["M9", 104.140, 58.000],
  ["M9", 93.340, 92.000],
  ["M9", 93.340, 100.000],
  ["M9", 93.340, 108.000],
  ["M9", 98.740, 92.000],
  ["M9", 98.740, 100.000],
  ["M9", 98.740, 108.000],
  ["M9", 104.140, 92.000],
  ["M9", 104.140, 100.000],
  ["M9", 104.140, 108.000],
  ["M9", 93.340, 142.000],
  ["M9", 93.340, 150.000],
  ["M9", 93.340, 158.000],
  ["M9", 98.740, 142.000],
  ["M9", 98.740, 150.000],
  ["M9", 98.740, 158.000],
  ["M9", 104.140, 142.000],
  ["M9", 104.140, 150.000],
  ["M9", 104.140, 158.000],
  ["M9", 152.740, 42.000],
  ["M9", 152.740, 50.000],
  ["M9", 152.740, 58.000],
  ["M9", 152.740, 92.000],
  ["M9", 152.740, 100.000],
  ["M9", 152.740, 108.000],
  ["M9", 152.740, 142.000],
  ["M9", 152.740, 150.000],
  ["M9", 152.740, 158.000],
  ["M9", 195.940, 42.000],
  ["M9", 195.940, 50.000],
  ["M9", 195.940, 58.000],
  ["M9", 206.740, 42.000],
  ["M9", 206.740, 50.000],
  ["M9", 206.740, 58.000],
  ["M9", 195.940, 92.000],
  ["M9", 195.940, 100.000],
  ["M9", 195.940, 108.000],
  ["M9", 206.740, 92.000],
  ["M9", 206.740, 100.000],
  ["M9", 206.740, 108.000],
  ["M9", 195.940, 142.000],
  ["M9", 195.940, 150.000],
  ["M9", 195.940, 158.000],
  ["M9", 206.740, 142.000],
  ["M9", 206.740, 150.000],
  ["M9", 206.740, 158.000],
  ["M9", 244.540, 42.000],
  ["M9", 244.540, 50.000],
  ["M9", 244.540, 58.000],
  ["M9", 255.340, 42.000],
  ["M9", 255.340, 50.000],
  ["M9", 255.340, 58.000],
  ["M9", 244.540, 92.000],
  ["M9", 244.540, 100.000],
  ["M9", 244.540, 108.000],
  ["M9", 255.340, 92.000],
  ["M9", 255.340, 100.000],
  ["M9", 255.340, 108.000],
  ["M9", 244.540, 142.000],
  ["M9", 244.540, 150.000],
  ["M9", 244.540, 158.000],
  ["M9", 255.340, 142.000],
  ["M9", 255.340, 150.000],
  ["M9", 255.340, 158.000],
  ["M9", 293.140, 42.000],
  ["M9", 293.140, 50.000],
  ["M9", 293.140, 58.000],
  ["M9", 298.540, 42.000],
  ["M9", 298.540, 50.000],
  ["M9", 298.540, 58.000],
  ["M9", 293.140, 92.000],
  ["M9", 293.140, 100.000],
  ["M9", 293.140, 108.000],
  ["M9", 298.540, 92.000],
  ["M9", 298.540, 100.000],
  ["M9", 298.540, 108.000],
  ["M9", 293.140, 142.000],
  ["M9", 293.140, 150.000],
  ["M9", 293.140, 158.000],
  ["M9", 298.540, 142.000],
  ["M9", 298.540, 150.000],
  ["M9", 298.540, 158.000],
]
