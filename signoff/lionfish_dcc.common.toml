# Lionfish-DCC sign-off settings of every release

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets where the specification sets none: the scan ports shift at
# clk_mem in functional mode, and the tester drives and strobes the functional
# ports at the scan clock in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ch_*", "msh_*", "ring_*", "rst_*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Registers clocked early by the skew schedule (flow/lionfish_dcc/skew_schedule.csv)
[[timing.offset]]
name = ["ch_cmd_*"]
reason = "the channel command outputs, and ch_rd_credit, which leaves from the ch_cmd_rd_valid register, are timed against the clock pin with 810 ps outside, so this block's insertion delay counts; their registers are clocked 100 ps early at SS (60 ps at FF) to leave the clock-to-output and output buffer inside the 440 ps"

# SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_ring flops to the clk_mem flops"

# Port bits that the specification fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["ch_cmd_wr_tag[28]", "ch_cmd_wr_tag[29]", "ch_cmd_wr_tag[30]", "ch_cmd_wr_tag[31]", "ch_cmd_wr_tag[32]", "ch_cmd_wr_tag[33]", "ch_cmd_wr_tag[34]", "ch_cmd_wr_tag[35]", "ch_cmd_wr_tag[36]", "ch_cmd_wr_tag[37]", "ch_cmd_wr_tag[38]", "ch_cmd_wr_tag[39]", "ch_cmd_wr_tag[40]", "ch_cmd_wr_tag[41]", "ch_cmd_wr_tag[42]", "ch_cmd_wr_tag[43]", "ch_cmd_wr_tag[44]", "ch_cmd_wr_tag[45]", "ch_cmd_wr_tag[46]", "ch_cmd_wr_tag[47]", "ch_cmd_wr_tag[48]", "ch_cmd_wr_tag[49]", "ch_cmd_wr_tag[50]", "ch_cmd_wr_tag[51]", "ch_cmd_wr_tag[52]", "ch_cmd_wr_tag[53]", "ch_cmd_wr_tag[54]", "ch_cmd_wr_tag[55]", "ch_cmd_wr_tag[63]"]
reason = "bits 55:28 of the tag word are reserved and written as 0, and check bit 7 covers only reserved payload bits, so it is 0 too"

[[allow]]
what = "constant_output"
names = ["ch_cmd_rd_id[5]", "ch_cmd_rd_id[6]", "ch_cmd_rd_id[7]", "msh_rsp_status[2]", "msh_snp_data[57]", "msh_snp_data[58]", "msh_snp_data[59]", "msh_snp_data[60]", "msh_snp_data[61]", "msh_snp_data[62]", "msh_snp_data[63]", "msh_snp_data[64]", "msh_snp_data[65]", "msh_snp_data[66]", "msh_snp_data[67]", "msh_snp_data[68]", "msh_snp_data[69]", "msh_snp_data[70]", "msh_snp_data[71]", "msh_snp_data[72]", "msh_snp_data[73]", "msh_snp_data[74]", "msh_snp_data[75]", "msh_snp_data[76]", "msh_snp_data[77]", "msh_snp_data[78]", "msh_snp_data[79]"]
reason = "the read ID carries an entry number below 30 and bits 7:6 are 0, response status codes stop at 3, and snoop bits 79:57 are reserved"

[[allow]]
what = "unread_input"
names = ["ch_rd_id[6]", "ch_rd_id[7]", "msh_req_data[0]", "msh_req_data[1]", "msh_req_data[2]", "msh_req_data[3]", "msh_req_data[4]", "msh_req_data[5]", "msh_req_data[76]", "msh_req_data[77]", "msh_req_data[78]", "msh_req_data[79]", "msh_req_data[80]", "msh_req_data[81]", "msh_req_data[82]", "msh_req_data[83]", "msh_req_data[84]", "msh_req_data[85]", "msh_req_data[86]", "msh_req_data[87]", "msh_req_data[88]", "msh_req_data[89]", "msh_req_data[90]", "msh_req_data[91]", "msh_req_data[92]", "msh_req_data[93]", "msh_req_data[94]", "msh_req_data[95]"]
reason = "the read ID's bits 7:6 are ignored, request address bits 5:0 are the channel, which the block does not use, and request bits 95:76 are reserved"

# register ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_toggle", "u_ring.status_toggle", "u_ring.status_ack"]
reason = "toggles of the two ring handshakes, each into a two-flop lf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_data", "u_ring.status_data"]
reason = "data held stable while its handshake is open, sampled only on a change of the synchronized toggle"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_mem_n", "rst_ring_n"]
to = ["u_mem_reset_sync.stage_first", "u_mem_reset_sync.stage_last", "u_mem_reset_sync.stage_first_sync", "u_ring_reset_sync.stage_first", "u_ring_reset_sync.stage_last", "u_ring_reset_sync.stage_first_sync", "u_ring.u_mem_reset_sync.stage_first_sync", "u_ring.u_ring_reset_sync.stage_first_sync"]
modes = ["func"]
reason = "raw resets, each only into the clear and set pins of lf_reset_sync stages, which release it two edges later in each clock"

[[crossing]]
scheme = "other"
from = ["rst_mem_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan mode each reset synchronizer passes its pin straight through, so the tester drives reset at the scan clock"

# Supply feed points, from scripts/bump_sources.py on the floorplan. Each rail has a
# bump every 50 um in a checkerboard with the other, each on a 16 um pad over two
# M9 straps of its rail, fed at three points along each strap under the pad.
[power]
sources.VDD = [["M9", 29.160, 19.000], ["M9", 29.160, 25.000], ["M9", 29.160, 31.000], ["M9", 19.160, 19.000], ["M9", 19.160, 25.000], ["M9", 19.160, 31.000], ["M9", 29.160, 69.000], ["M9", 29.160, 75.000], ["M9", 29.160, 81.000], ["M9", 19.160, 69.000], ["M9", 19.160, 75.000], ["M9", 19.160, 81.000], ["M9", 29.160, 119.000], ["M9", 29.160, 125.000], ["M9", 29.160, 131.000], ["M9", 19.160, 119.000], ["M9", 19.160, 125.000], ["M9", 19.160, 131.000], ["M9", 79.160, 19.000], ["M9", 79.160, 25.000], ["M9", 79.160, 31.000], ["M9", 69.160, 19.000], ["M9", 69.160, 25.000], ["M9", 69.160, 31.000], ["M9", 79.160, 69.000], ["M9", 79.160, 75.000], ["M9", 79.160, 81.000], ["M9", 69.160, 69.000], ["M9", 69.160, 75.000], ["M9", 69.160, 81.000], ["M9", 79.160, 119.000], ["M9", 79.160, 125.000], ["M9", 79.160, 131.000], ["M9", 69.160, 119.000], ["M9", 69.160, 125.000], ["M9", 69.160, 131.000], ["M9", 129.160, 19.000], ["M9", 129.160, 25.000], ["M9", 129.160, 31.000], ["M9", 119.160, 19.000], ["M9", 119.160, 25.000], ["M9", 119.160, 31.000], ["M9", 129.160, 69.000], ["M9", 129.160, 75.000], ["M9", 129.160, 81.000], ["M9", 119.160, 69.000], ["M9", 119.160, 75.000], ["M9", 119.160, 81.000], ["M9", 129.160, 119.000], ["M9", 129.160, 125.000], ["M9", 129.160, 131.000], ["M9", 119.160, 119.000], ["M9", 119.160, 125.000], ["M9", 119.160, 131.000], ["M9", 179.160, 19.000], ["M9", 179.160, 25.000], ["M9", 179.160, 31.000], ["M9", 169.160, 19.000], ["M9", 169.160, 25.000], ["M9", 169.160, 31.000], ["M9", 179.160, 69.000], ["M9", 179.160, 75.000], ["M9", 179.160, 81.000], ["M9", 169.160, 69.000], ["M9", 169.160, 75.000], ["M9", 169.160, 81.000], ["M9", 179.160, 119.000], ["M9", 179.160, 125.000], ["M9", 179.160, 131.000], ["M9", 169.160, 119.000], ["M9", 169.160, 125.000], ["M9", 169.160, 131.000], ["M9", 229.160, 19.000], ["M9", 229.160, 25.000], ["M9", 229.160, 31.000], ["M9", 219.160, 19.000], ["M9", 219.160, 25.000], ["M9", 219.160, 31.000], ["M9", 229.160, 69.000], ["M9", 229.160, 75.000], ["M9", 229.160, 81.000], ["M9", 219.160, 69.000], ["M9", 219.160, 75.000], ["M9", 219.160, 81.000], ["M9", 229.160, 119.000], ["M9", 229.160, 125.000], ["M9", 229.160, 131.000], ["M9", 219.160, 119.000], ["M9", 219.160, 125.000], ["M9", 219.160, 131.000]]
sources.VSS = [["M9", 54.160, 44.000], ["M9", 54.160, 50.000], ["M9", 54.160, 56.000], ["M9", 44.160, 44.000], ["M9", 44.160, 50.000], ["M9", 44.160, 56.000], ["M9", 54.160, 94.000], ["M9", 54.160, 100.000], ["M9", 54.160, 106.000], ["M9", 44.160, 94.000], ["M9", 44.160, 100.000], ["M9", 44.160, 106.000], ["M9", 54.160, 144.000], ["M9", 54.160, 150.000], ["M9", 54.160, 156.000], ["M9", 44.160, 144.000], ["M9", 44.160, 150.000], ["M9", 44.160, 156.000], ["M9", 104.160, 44.000], ["M9", 104.160, 50.000], ["M9", 104.160, 56.000], ["M9", 94.160, 44.000], ["M9", 94.160, 50.000], ["M9", 94.160, 56.000], ["M9", 104.160, 94.000], ["M9", 104.160, 100.000], ["M9", 104.160, 106.000], ["M9", 94.160, 94.000], ["M9", 94.160, 100.000], ["M9", 94.160, 106.000], ["M9", 104.160, 144.000], ["M9", 104.160, 150.000], ["M9", 104.160, 156.000], ["M9", 94.160, 144.000], ["M9", 94.160, 150.000], ["M9", 94.160, 156.000], ["M9", 154.160, 44.000], ["M9", 154.160, 50.000], ["M9", 154.160, 56.000], ["M9", 144.160, 44.000], ["M9", 144.160, 50.000], ["M9", 144.160, 56.000], ["M9", 154.160, 94.000], ["M9", 154.160, 100.000], ["M9", 154.160, 106.000], ["M9", 144.160, 94.000], ["M9", 144.160, 100.000], ["M9", 144.160, 106.000], ["M9", 154.160, 144.000], ["M9", 154.160, 150.000], ["M9", 154.160, 156.000], ["M9", 144.160, 144.000], ["M9", 144.160, 150.000], ["M9", 144.160, 156.000], ["M9", 204.160, 44.000], ["M9", 204.160, 50.000], ["M9", 204.160, 56.000], ["M9", 194.160, 44.000], ["M9", 194.160, 50.000], ["M9", 194.160, 56.000], ["M9", 204.160, 94.000], ["M9", 204.160, 100.000], ["M9", 204.160, 106.000], ["M9", 194.160, 94.000], ["M9", 194.160, 100.000], ["M9", 194.160, 106.000], ["M9", 204.160, 144.000], ["M9", 204.160, 150.000], ["M9", 204.160, 156.000], ["M9", 194.160, 144.000], ["M9", 194.160, 150.000], ["M9", 194.160, 156.000]]
