# Settings shared by every release and speed grade

# The kit's extra DRC rules are left out above 10,000 cells, as at a release, because on this die they would take
# over an hour on one core
[decks]
extra_rules = false

[[coverage.exclude]]
module = "cov_sat_add"
text = ["end else if (exact[32]) begin"]
reason = "covariance saturation is unreachable from the ports: a word stays within 1,073,221,632 after 4,096 pixels (interface specification, Covariance pass); formal/cov_sat_add.sby proves both clamp branches"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "the port is 16 bits wide for the stream, and pixel components and configuration words use bits 11:0 alone (interface specification, sections Configuration packet and Pixels)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_first", "u_reset_sync.release_second"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer (specification, Clocks, resets and modes)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched by location after global placement, so the synthesized netlist has plain flip-flops and scan_in and scan_out unconnected"
