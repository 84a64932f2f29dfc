# inputs that the design reads in part
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_addr[12]", "csr_addr[13]", "csr_addr[14]",
  "csr_addr[15]", "csr_addr[16]", "csr_addr[17]", "csr_addr[18]", "csr_addr[19]", "csr_addr[20]",
  "csr_addr[21]", "csr_addr[22]", "csr_addr[23]", "csr_addr[24]", "csr_addr[25]", "csr_addr[26]",
  "csr_addr[27]", "csr_addr[28]", "csr_addr[29]", "csr_addr[30]", "csr_addr[31]"]
reason = "the register port decodes word addresses 11:2 only; bits 1:0 and 31:12 are ignored (Rhyolite-RPE interface, section Register port)"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[56]", "s_axis_tuser[57]", "s_axis_tuser[58]", "s_axis_tuser[59]",
  "s_axis_tuser[60]", "s_axis_tuser[61]", "s_axis_tuser[62]", "s_axis_tuser[63]"]
reason = "tuser bits 63:56 are reserved and zero by the transport block's guarantee (Rhyolite-RPE interface, section Ingress stream)"

[[allow]]
what = "unread_input"
names = ["xlt_rsp_data[62]", "xlt_rsp_data[63]", "xlt_rsp_data[64]", "xlt_rsp_data[65]",
  "xlt_rsp_data[66]", "xlt_rsp_data[67]", "xlt_rsp_data[68]", "xlt_rsp_data[69]",
  "xlt_rsp_data[70]", "xlt_rsp_data[71]", "xlt_rsp_data[72]", "xlt_rsp_data[73]",
  "xlt_rsp_data[74]", "xlt_rsp_data[75]", "xlt_rsp_data[76]", "xlt_rsp_data[77]",
  "xlt_rsp_data[78]", "xlt_rsp_data[79]", "xlt_rsp_data[80]", "xlt_rsp_data[81]",
  "xlt_rsp_data[82]", "xlt_rsp_data[83]", "xlt_rsp_data[84]", "xlt_rsp_data[85]",
  "xlt_rsp_data[86]", "xlt_rsp_data[87]", "xlt_rsp_data[88]", "xlt_rsp_data[89]",
  "xlt_rsp_data[90]", "xlt_rsp_data[91]", "xlt_rsp_data[92]", "xlt_rsp_data[93]",
  "xlt_rsp_data[94]", "xlt_rsp_data[95]", "xlt_rsp_data[96]", "xlt_rsp_data[97]",
  "xlt_rsp_data[98]", "xlt_rsp_data[99]", "xlt_rsp_data[100]", "xlt_rsp_data[101]",
  "xlt_rsp_data[102]", "xlt_rsp_data[103]", "xlt_rsp_data[104]", "xlt_rsp_data[105]",
  "xlt_rsp_data[106]", "xlt_rsp_data[107]", "xlt_rsp_data[108]", "xlt_rsp_data[109]",
  "xlt_rsp_data[110]", "xlt_rsp_data[111]", "xlt_rsp_data[112]", "xlt_rsp_data[113]",
  "xlt_rsp_data[114]", "xlt_rsp_data[115]", "xlt_rsp_data[116]", "xlt_rsp_data[117]",
  "xlt_rsp_data[118]", "xlt_rsp_data[119]", "xlt_rsp_data[120]", "xlt_rsp_data[121]",
  "xlt_rsp_data[122]", "xlt_rsp_data[123]", "xlt_rsp_data[124]", "xlt_rsp_data[125]",
  "xlt_rsp_data[126]", "xlt_rsp_data[127]"]
reason = "response bits 127:62 are reserved and zero (Rhyolite-RPE interface, section Translation agent)"

# scan
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "the flops become scan flops and are stitched into chains after the floorplan; the RTL ties the scan outputs low"

# clock domain crossings
# the chain ends come first, so that a synchronizer or held register at the end of a chain is taken
# by this entry on its way to the scan output; registers only, so that no input port counts as named
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["test_so"]
reason = "chain ends reach the scan outputs, which the tester samples only while the chains shift on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["test_trig_rx", "test_trig_host"]
reason = "the tester's capture triggers, asynchronous to the PLL clocks (Clocking and resets, section Clock controllers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray", "u_cdc_fifo.read_gray", "u_cdc_fifo.burst_gray", "u_axi_wr.u_rsp_fifo.write_gray",
  "u_axi_wr.u_rsp_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.xfer_req", "u_csr.xfer_ack", "u_csr.xfer_busy", "u_axi_wr.old_pending"]
reason = "handshake levels held until the other side answers (Clocking and resets, section Register port crossing)"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "host_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into the reset synchronizers of the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_rst_sync.stage[2]"]
reason = "the synchronized rx reset is a level, sampled in the register domain by the two-stage u_csr.u_rx_rst_sync (Clocking and resets, section Register port crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.key_*_reg", "u_csr.inv_*_reg", "u_csr.xfer_kind"]
reason = "command fields and kind, taken once by the rx side at the first edge that sees xfer_req through its synchronizer and kept there until the request falls, so a later reg reset never reaches a command (Clocking and resets, section Register port crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.status_hold"]
reason = "status held until the acknowledge, which the register side takes through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_wr.u_rsp_fifo.slots", "u_axi_wr.u_rsp_fifo.slot_keep", "u_axi_wr.u_rsp_fifo.slot_err"]
reason = "response FIFO words, read only after their write pointer has passed the Gray synchronizer"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
