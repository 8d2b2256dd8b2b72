include = "signoff/naturalist_ce.limits.toml"
design = "designs/naturalist_ce.json"
patience = 3

# Slice views, from the slice's own flow; -D points them at another view
[vars]
slice_lef = "build/ce_slice/results/asap7/ce_slice/base/ce_slice.lef"
slice_gds = "build/ce_slice/results/asap7/ce_slice/base/6_final.gds"
slice_lib_slow = "build/ce_slice/results/asap7/ce_slice/base/ce_slice_slow.lib"
slice_lib_typical = "build/ce_slice/results/asap7/ce_slice/base/ce_slice_typical.lib"
slice_lib_fast = "build/ce_slice/results/asap7/ce_slice/base/ce_slice_fast.lib"

[files]
synth = "build/naturalist_ce/results/asap7/naturalist_ce/base/1_2_yosys.v"
odb = "build/naturalist_ce/results/asap7/naturalist_ce/base/6_final.odb"
gds = "build/naturalist_ce/results/asap7/naturalist_ce/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.sv"

[[macro]]
name = "ce_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_lib_slow", typical = "$slice_lib_typical", fast = "$slice_lib_fast" }

[[mode]]
name = "func"
sdc = ["constraints/naturalist_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naturalist_ce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/naturalist_ce_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/naturalist_ce_bist.sdc"]

[[inserted]]
hold = { scan_en = 0, "ce_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are swapped in after the floorplan and stitched through the slices after global placement, in placement order rather than the RTL's index order, and scan_en is 0 in function; a slice's scan_in reaches only the scan-in pins of its own chain, so in function its value is free and is held at 0 on both sides"

# Clock-domain crossings, as the plan's clocking section gives them: every
# request and acknowledge goes through a two-stage ce_sync, each reset is
# released through its own domain's synchronizer, and the words that cross
# are held by the sender while the receiver takes them on an enable or a
# clock gate that follows from the synchronized request or acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_job.u_receive_abort.acknowledge", "u_job.u_receive_bist.acknowledge", "u_job.u_receive_snapshot.acknowledge", "u_job.u_receive_start.acknowledge", "u_regs.u_send_abort.request", "u_regs.u_send_snapshot.request", "u_regs.u_send_start.request", "u_tap.bist_request"]
reason = "level requests and acknowledges of the start, abort, snapshot and BIST handshakes, each taken by a two-stage ce_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.released", "u_core_reset.stage"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset.released", "u_bus_reset.stage"]
reason = "the register port's reset is asserted asynchronously and released through the two-stage reset synchronizer on hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.data_valid"]
reason = "the register port's data phase flag takes hresetn at the pin as a synchronous clear, so that it can take a transfer on the first hclk edge after the release. The AMBA 3 AHB-Lite specification (Reset) releases HRESETn synchronously to HCLK and keeps the bus IDLE in reset, so the flag takes 0 at the release edge whichever value of the pin it sees (make verif-bus-reset-hold). The SDC bounds the path by the hclk period less the AHB inputs' 1.0 ns budget."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released"]
reason = "the synchronized core reset reaches the register port only through a ce_sync on hclk, which shows the core in reset in status"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctl.result", "u_job.bist_refused", "u_job.u_receive_bist.lost"]
reason = "the BIST result, refusal and abort flags are held while the BIST acknowledge is high, and the TAP takes them only when its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_job.u_receive_start.lost", "u_job.u_receive_snapshot.lost"]
reason = "the receiver's abort flag is held while its acknowledge is high, and the register port takes it only with its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_job.snap_status", "u_job.snap_stalls", "u_job.snap_rec_unres", "u_job.snap_rec_out", "u_job.snap_rec_in", "u_job.snap_rec_drop", "u_job.snap_job_cycles", "u_job.snap_bist_fail"]
reason = "the status snapshot is held while the snapshot acknowledge is high, and the register port copies it through a clock gate enabled by its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.start_seed", "u_regs.start_enable"]
reason = "the seed and input enables are held while the start request is high, and the job unit takes them only when its synchronized request is accepted"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift, scan_mode selects the reset bypass, so rst_n and hresetn reach the registers of both domains at the pins instead of through their synchronizers, and scan_en, free in shift, opens the registers' functional inputs to them; the tester drives both pins as static pattern inputs, changing them only with clk and hclk stopped, as the scan section of the integration notes asks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously on trst_n, so the TAP's flip-flops take it directly without a synchronizer; the tester releases it with tck held low, as the bench's reset tests do"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "the register port takes word transfers at word addresses, answers IDLE and BUSY alike, and ignores hburst and hprot, as its specification says"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top segment ends in a lockup latch before the next clock domain or partition"

# Bumps of the outline in build/naturalist_ce/floorplan, written by
# scripts/top_floorplan.py sources: points on each rail's M9 straps under
# every 16 um pad, at 50 um pitch for each rail and VSS 25 um from VDD.
[power]
sources.VDD = [
  ["M9", 21.444, 10.972],
  ["M9", 21.444, 16.972],
  ["M9", 21.444, 22.972],
  ["M9", 21.444, 60.972],
  ["M9", 21.444, 66.972],
  ["M9", 21.444, 72.972],
  ["M9", 21.444, 110.972],
  ["M9", 21.444, 116.972],
  ["M9", 21.444, 122.972],
  ["M9", 21.444, 160.972],
  ["M9", 21.444, 166.972],
  ["M9", 21.444, 172.972],
  ["M9", 21.444, 210.972],
  ["M9", 21.444, 216.972],
  ["M9", 21.444, 222.972],
  ["M9", 21.444, 260.972],
  ["M9", 21.444, 266.972],
  ["M9", 21.444, 272.972],
  ["M9", 21.444, 310.972],
  ["M9", 21.444, 316.972],
  ["M9", 21.444, 322.972],
  ["M9", 21.444, 360.972],
  ["M9", 21.444, 366.972],
  ["M9", 21.444, 372.972],
  ["M9", 21.444, 410.972],
  ["M9", 21.444, 416.972],
  ["M9", 21.444, 422.972],
  ["M9", 71.444, 10.972],
  ["M9", 71.444, 16.972],
  ["M9", 71.444, 22.972],
  ["M9", 71.444, 60.972],
  ["M9", 71.444, 66.972],
  ["M9", 71.444, 72.972],
  ["M9", 71.444, 110.972],
  ["M9", 71.444, 116.972],
  ["M9", 71.444, 122.972],
  ["M9", 71.444, 160.972],
  ["M9", 71.444, 166.972],
  ["M9", 71.444, 172.972],
  ["M9", 71.444, 210.972],
  ["M9", 71.444, 216.972],
  ["M9", 71.444, 222.972],
  ["M9", 71.444, 260.972],
  ["M9", 71.444, 266.972],
  ["M9", 71.444, 272.972],
  ["M9", 71.444, 310.972],
  ["M9", 71.444, 316.972],
  ["M9", 71.444, 322.972],
  ["M9", 71.444, 360.972],
  ["M9", 71.444, 366.972],
  ["M9", 71.444, 372.972],
  ["M9", 71.444, 410.972],
  ["M9", 71.444, 416.972],
  ["M9", 71.444, 422.972],
  ["M9", 121.444, 10.972],
  ["M9", 121.444, 16.972],
  ["M9", 121.444, 22.972],
  ["M9", 121.444, 60.972],
  ["M9", 121.444, 66.972],
  ["M9", 121.444, 72.972],
  ["M9", 121.444, 110.972],
  ["M9", 121.444, 116.972],
  ["M9", 121.444, 122.972],
  ["M9", 121.444, 160.972],
  ["M9", 121.444, 166.972],
  ["M9", 121.444, 172.972],
  ["M9", 121.444, 210.972],
  ["M9", 121.444, 216.972],
  ["M9", 121.444, 222.972],
  ["M9", 121.444, 260.972],
  ["M9", 121.444, 266.972],
  ["M9", 121.444, 272.972],
  ["M9", 121.444, 310.972],
  ["M9", 121.444, 316.972],
  ["M9", 121.444, 322.972],
  ["M9", 121.444, 360.972],
  ["M9", 121.444, 366.972],
  ["M9", 121.444, 372.972],
  ["M9", 121.444, 410.972],
  ["M9", 121.444, 416.972],
  ["M9", 121.444, 422.972],
  ["M9", 171.444, 10.972],
  ["M9", 171.444, 16.972],
  ["M9", 171.444, 22.972],
  ["M9", 171.444, 60.972],
  ["M9", 171.444, 66.972],
  ["M9", 171.444, 72.972],
  ["M9", 171.444, 110.972],
  ["M9", 171.444, 116.972],
  ["M9", 171.444, 122.972],
  ["M9", 171.444, 160.972],
  ["M9", 171.444, 166.972],
  ["M9", 171.444, 172.972],
  ["M9", 171.444, 210.972],
  ["M9", 171.444, 216.972],
  ["M9", 171.444, 222.972],
  ["M9", 171.444, 260.972],
  ["M9", 171.444, 266.972],
  ["M9", 171.444, 272.972],
  ["M9", 171.444, 310.972],
  ["M9", 171.444, 316.972],
  ["M9", 171.444, 322.972],
  ["M9", 171.444, 360.972],
  ["M9", 171.444, 366.972],
  ["M9", 171.444, 372.972],
  ["M9", 171.444, 410.972],
  ["M9", 171.444, 416.972],
  ["M9", 171.444, 422.972],
  ["M9", 221.444, 10.972],
  ["M9", 221.444, 16.972],
  ["M9", 221.444, 22.972],
  ["M9", 221.444, 60.972],
  ["M9", 221.444, 66.972],
  ["M9", 221.444, 72.972],
  ["M9", 221.444, 110.972],
  ["M9", 221.444, 116.972],
  ["M9", 221.444, 122.972],
  ["M9", 221.444, 160.972],
  ["M9", 221.444, 166.972],
  ["M9", 221.444, 172.972],
  ["M9", 221.444, 210.972],
  ["M9", 221.444, 216.972],
  ["M9", 221.444, 222.972],
  ["M9", 221.444, 260.972],
  ["M9", 221.444, 266.972],
  ["M9", 221.444, 272.972],
  ["M9", 221.444, 310.972],
  ["M9", 221.444, 316.972],
  ["M9", 221.444, 322.972],
  ["M9", 221.444, 360.972],
  ["M9", 221.444, 366.972],
  ["M9", 221.444, 372.972],
  ["M9", 221.444, 410.972],
  ["M9", 221.444, 416.972],
  ["M9", 221.444, 422.972],
  ["M9", 271.444, 10.972],
  ["M9", 271.444, 16.972],
  ["M9", 271.444, 22.972],
  ["M9", 271.444, 60.972],
  ["M9", 271.444, 66.972],
  ["M9", 271.444, 72.972],
  ["M9", 271.444, 110.972],
  ["M9", 271.444, 116.972],
  ["M9", 271.444, 122.972],
  ["M9", 271.444, 160.972],
  ["M9", 271.444, 166.972],
  ["M9", 271.444, 172.972],
  ["M9", 271.444, 210.972],
  ["M9", 271.444, 216.972],
  ["M9", 271.444, 222.972],
  ["M9", 271.444, 260.972],
  ["M9", 271.444, 266.972],
  ["M9", 271.444, 272.972],
  ["M9", 271.444, 310.972],
  ["M9", 271.444, 316.972],
  ["M9", 271.444, 322.972],
  ["M9", 271.444, 360.972],
  ["M9", 271.444, 366.972],
  ["M9", 271.444, 372.972],
  ["M9", 271.444, 410.972],
  ["M9", 271.444, 416.972],
  ["M9", 271.444, 422.972],
  ["M9", 321.444, 10.972],
  ["M9", 321.444, 16.972],
  ["M9", 321.444, 22.972],
  ["M9", 321.444, 60.972],
  ["M9", 321.444, 66.972],
  ["M9", 321.444, 72.972],
  ["M9", 321.444, 110.972],
  ["M9", 321.444, 116.972],
  ["M9", 321.444, 122.972],
  ["M9", 321.444, 160.972],
  ["M9", 321.444, 166.972],
  ["M9", 321.444, 172.972],
  ["M9", 321.444, 210.972],
  ["M9", 321.444, 216.972],
  ["M9", 321.444, 222.972],
  ["M9", 321.444, 260.972],
  ["M9", 321.444, 266.972],
  ["M9", 321.444, 272.972],
  ["M9", 321.444, 310.972],
  ["M9", 321.444, 316.972],
  ["M9", 321.444, 322.972],
  ["M9", 321.444, 360.972],
  ["M9", 321.444, 366.972],
  ["M9", 321.444, 372.972],
  ["M9", 321.444, 410.972],
  ["M9", 321.444, 416.972],
  ["M9", 321.444, 422.972],
  ["M9", 371.444, 10.972],
  ["M9", 371.444, 16.972],
  ["M9", 371.444, 22.972],
  ["M9", 371.444, 60.972],
  ["M9", 371.444, 66.972],
  ["M9", 371.444, 72.972],
  ["M9", 371.444, 110.972],
  ["M9", 371.444, 116.972],
  ["M9", 371.444, 122.972],
  ["M9", 371.444, 160.972],
  ["M9", 371.444, 166.972],
  ["M9", 371.444, 172.972],
  ["M9", 371.444, 210.972],
  ["M9", 371.444, 216.972],
  ["M9", 371.444, 222.972],
  ["M9", 371.444, 260.972],
  ["M9", 371.444, 266.972],
  ["M9", 371.444, 272.972],
  ["M9", 371.444, 310.972],
  ["M9", 371.444, 316.972],
  ["M9", 371.444, 322.972],
  ["M9", 371.444, 360.972],
  ["M9", 371.444, 366.972],
  ["M9", 371.444, 372.972],
  ["M9", 371.444, 410.972],
  ["M9", 371.444, 416.972],
  ["M9", 371.444, 422.972],
  ["M9", 421.444, 10.972],
  ["M9", 421.444, 16.972],
  ["M9", 421.444, 22.972],
  ["M9", 421.444, 60.972],
  ["M9", 421.444, 66.972],
  ["M9", 421.444, 72.972],
  ["M9", 421.444, 110.972],
  ["M9", 421.444, 116.972],
  ["M9", 421.444, 122.972],
  ["M9", 421.444, 160.972],
  ["M9", 421.444, 166.972],
  ["M9", 421.444, 172.972],
  ["M9", 421.444, 210.972],
  ["M9", 421.444, 216.972],
  ["M9", 421.444, 222.972],
  ["M9", 421.444, 260.972],
  ["M9", 421.444, 266.972],
  ["M9", 421.444, 272.972],
  ["M9", 421.444, 310.972],
  ["M9", 421.444, 316.972],
  ["M9", 421.444, 322.972],
  ["M9", 421.444, 360.972],
  ["M9", 421.444, 366.972],
  ["M9", 421.444, 372.972],
  ["M9", 421.444, 410.972],
  ["M9", 421.444, 416.972],
  ["M9", 421.444, 422.972],
  ["M9", 471.444, 10.972],
  ["M9", 471.444, 16.972],
  ["M9", 471.444, 22.972],
  ["M9", 471.444, 60.972],
  ["M9", 471.444, 66.972],
  ["M9", 471.444, 72.972],
  ["M9", 471.444, 110.972],
  ["M9", 471.444, 116.972],
  ["M9", 471.444, 122.972],
  ["M9", 471.444, 160.972],
  ["M9", 471.444, 166.972],
  ["M9", 471.444, 172.972],
  ["M9", 471.444, 210.972],
  ["M9", 471.444, 216.972],
  ["M9", 471.444, 222.972],
  ["M9", 471.444, 260.972],
  ["M9", 471.444, 266.972],
  ["M9", 471.444, 272.972],
  ["M9", 471.444, 310.972],
  ["M9", 471.444, 316.972],
  ["M9", 471.444, 322.972],
  ["M9", 471.444, 360.972],
  ["M9", 471.444, 366.972],
  ["M9", 471.444, 372.972],
  ["M9", 471.444, 410.972],
  ["M9", 471.444, 416.972],
  ["M9", 471.444, 422.972],
  ["M9", 521.444, 10.972],
  ["M9", 521.444, 16.972],
  ["M9", 521.444, 22.972],
  ["M9", 521.444, 60.972],
  ["M9", 521.444, 66.972],
  ["M9", 521.444, 72.972],
  ["M9", 521.444, 110.972],
  ["M9", 521.444, 116.972],
  ["M9", 521.444, 122.972],
  ["M9", 521.444, 160.972],
  ["M9", 521.444, 166.972],
  ["M9", 521.444, 172.972],
  ["M9", 521.444, 210.972],
  ["M9", 521.444, 216.972],
  ["M9", 521.444, 222.972],
  ["M9", 521.444, 260.972],
  ["M9", 521.444, 266.972],
  ["M9", 521.444, 272.972],
  ["M9", 521.444, 310.972],
  ["M9", 521.444, 316.972],
  ["M9", 521.444, 322.972],
  ["M9", 521.444, 360.972],
  ["M9", 521.444, 366.972],
  ["M9", 521.444, 372.972],
  ["M9", 521.444, 410.972],
  ["M9", 521.444, 416.972],
  ["M9", 521.444, 422.972],
  ["M9", 571.444, 10.972],
  ["M9", 571.444, 16.972],
  ["M9", 571.444, 22.972],
  ["M9", 571.444, 60.972],
  ["M9", 571.444, 66.972],
  ["M9", 571.444, 72.972],
  ["M9", 571.444, 110.972],
  ["M9", 571.444, 116.972],
  ["M9", 571.444, 122.972],
  ["M9", 571.444, 160.972],
  ["M9", 571.444, 166.972],
  ["M9", 571.444, 172.972],
  ["M9", 571.444, 210.972],
  ["M9", 571.444, 216.972],
  ["M9", 571.444, 222.972],
  ["M9", 571.444, 260.972],
  ["M9", 571.444, 266.972],
  ["M9", 571.444, 272.972],
  ["M9", 571.444, 310.972],
  ["M9", 571.444, 316.972],
  ["M9", 571.444, 322.972],
  ["M9", 571.444, 360.972],
  ["M9", 571.444, 366.972],
  ["M9", 571.444, 372.972],
  ["M9", 571.444, 410.972],
  ["M9", 571.444, 416.972],
  ["M9", 571.444, 422.972],
  ["M9", 621.444, 10.972],
  ["M9", 621.444, 16.972],
  ["M9", 621.444, 22.972],
  ["M9", 621.444, 60.972],
  ["M9", 621.444, 66.972],
  ["M9", 621.444, 72.972],
  ["M9", 621.444, 110.972],
  ["M9", 621.444, 116.972],
  ["M9", 621.444, 122.972],
  ["M9", 621.444, 160.972],
  ["M9", 621.444, 166.972],
  ["M9", 621.444, 172.972],
  ["M9", 621.444, 210.972],
  ["M9", 621.444, 216.972],
  ["M9", 621.444, 222.972],
  ["M9", 621.444, 260.972],
  ["M9", 621.444, 266.972],
  ["M9", 621.444, 272.972],
  ["M9", 621.444, 310.972],
  ["M9", 621.444, 316.972],
  ["M9", 621.444, 322.972],
  ["M9", 621.444, 360.972],
  ["M9", 621.444, 366.972],
  ["M9", 621.444, 372.972],
  ["M9", 621.444, 410.972],
  ["M9", 621.444, 416.972],
  ["M9", 621.444, 422.972],
  ["M9", 671.444, 10.972],
  ["M9", 671.444, 16.972],
  ["M9", 671.444, 22.972],
  ["M9", 671.444, 60.972],
  ["M9", 671.444, 66.972],
  ["M9", 671.444, 72.972],
  ["M9", 671.444, 110.972],
  ["M9", 671.444, 116.972],
  ["M9", 671.444, 122.972],
  ["M9", 671.444, 160.972],
  ["M9", 671.444, 166.972],
  ["M9", 671.444, 172.972],
  ["M9", 671.444, 210.972],
  ["M9", 671.444, 216.972],
  ["M9", 671.444, 222.972],
  ["M9", 671.444, 260.972],
  ["M9", 671.444, 266.972],
  ["M9", 671.444, 272.972],
  ["M9", 671.444, 310.972],
  ["M9", 671.444, 316.972],
  ["M9", 671.444, 322.972],
  ["M9", 671.444, 360.972],
  ["M9", 671.444, 366.972],
  ["M9", 671.444, 372.972],
  ["M9", 671.444, 410.972],
  ["M9", 671.444, 416.972],
  ["M9", 671.444, 422.972],
  ["M9", 721.444, 10.972],
  ["M9", 721.444, 16.972],
  ["M9", 721.444, 22.972],
  ["M9", 721.444, 60.972],
  ["M9", 721.444, 66.972],
  ["M9", 721.444, 72.972],
  ["M9", 721.444, 110.972],
  ["M9", 721.444, 116.972],
  ["M9", 721.444, 122.972],
  ["M9", 721.444, 160.972],
  ["M9", 721.444, 166.972],
  ["M9", 721.444, 172.972],
  ["M9", 721.444, 210.972],
  ["M9", 721.444, 216.972],
  ["M9", 721.444, 222.972],
  ["M9", 721.444, 260.972],
  ["M9", 721.444, 266.972],
  ["M9", 721.444, 272.972],
  ["M9", 721.444, 310.972],
  ["M9", 721.444, 316.972],
  ["M9", 721.444, 322.972],
  ["M9", 721.444, 360.972],
  ["M9", 721.444, 366.972],
  ["M9", 721.444, 372.972],
  ["M9", 721.444, 410.972],
  ["M9", 721.444, 416.972],
  ["M9", 721.444, 422.972],
  ["M9", 771.444, 10.972],
  ["M9", 771.444, 16.972],
  ["M9", 771.444, 22.972],
  ["M9", 771.444, 60.972],
  ["M9", 771.444, 66.972],
  ["M9", 771.444, 72.972],
  ["M9", 771.444, 110.972],
  ["M9", 771.444, 116.972],
  ["M9", 771.444, 122.972],
  ["M9", 771.444, 160.972],
  ["M9", 771.444, 166.972],
  ["M9", 771.444, 172.972],
  ["M9", 771.444, 210.972],
  ["M9", 771.444, 216.972],
  ["M9", 771.444, 222.972],
  ["M9", 771.444, 260.972],
  ["M9", 771.444, 266.972],
  ["M9", 771.444, 272.972],
  ["M9", 771.444, 310.972],
  ["M9", 771.444, 316.972],
  ["M9", 771.444, 322.972],
  ["M9", 771.444, 360.972],
  ["M9", 771.444, 366.972],
  ["M9", 771.444, 372.972],
  ["M9", 771.444, 410.972],
  ["M9", 771.444, 416.972],
  ["M9", 771.444, 422.972],
  ["M9", 821.444, 10.972],
  ["M9", 821.444, 16.972],
  ["M9", 821.444, 22.972],
  ["M9", 821.444, 60.972],
  ["M9", 821.444, 66.972],
  ["M9", 821.444, 72.972],
  ["M9", 821.444, 110.972],
  ["M9", 821.444, 116.972],
  ["M9", 821.444, 122.972],
  ["M9", 821.444, 160.972],
  ["M9", 821.444, 166.972],
  ["M9", 821.444, 172.972],
  ["M9", 821.444, 210.972],
  ["M9", 821.444, 216.972],
  ["M9", 821.444, 222.972],
  ["M9", 821.444, 260.972],
  ["M9", 821.444, 266.972],
  ["M9", 821.444, 272.972],
  ["M9", 821.444, 310.972],
  ["M9", 821.444, 316.972],
  ["M9", 821.444, 322.972],
  ["M9", 821.444, 360.972],
  ["M9", 821.444, 366.972],
  ["M9", 821.444, 372.972],
  ["M9", 821.444, 410.972],
  ["M9", 821.444, 416.972],
  ["M9", 821.444, 422.972],
]
sources.VSS = [
  ["M9", 40.194, 35.972],
  ["M9", 40.194, 41.972],
  ["M9", 40.194, 47.972],
  ["M9", 52.694, 35.972],
  ["M9", 52.694, 41.972],
  ["M9", 52.694, 47.972],
  ["M9", 40.194, 85.972],
  ["M9", 40.194, 91.972],
  ["M9", 40.194, 97.972],
  ["M9", 52.694, 85.972],
  ["M9", 52.694, 91.972],
  ["M9", 52.694, 97.972],
  ["M9", 40.194, 135.972],
  ["M9", 40.194, 141.972],
  ["M9", 40.194, 147.972],
  ["M9", 52.694, 135.972],
  ["M9", 52.694, 141.972],
  ["M9", 52.694, 147.972],
  ["M9", 40.194, 185.972],
  ["M9", 40.194, 191.972],
  ["M9", 40.194, 197.972],
  ["M9", 52.694, 185.972],
  ["M9", 52.694, 191.972],
  ["M9", 52.694, 197.972],
  ["M9", 40.194, 235.972],
  ["M9", 40.194, 241.972],
  ["M9", 40.194, 247.972],
  ["M9", 52.694, 235.972],
  ["M9", 52.694, 241.972],
  ["M9", 52.694, 247.972],
  ["M9", 40.194, 285.972],
  ["M9", 40.194, 291.972],
  ["M9", 40.194, 297.972],
  ["M9", 52.694, 285.972],
  ["M9", 52.694, 291.972],
  ["M9", 52.694, 297.972],
  ["M9", 40.194, 335.972],
  ["M9", 40.194, 341.972],
  ["M9", 40.194, 347.972],
  ["M9", 52.694, 335.972],
  ["M9", 52.694, 341.972],
  ["M9", 52.694, 347.972],
  ["M9", 40.194, 385.972],
  ["M9", 40.194, 391.972],
  ["M9", 40.194, 397.972],
  ["M9", 52.694, 385.972],
  ["M9", 52.694, 391.972],
  ["M9", 52.694, 397.972],
  ["M9", 90.194, 35.972],
  ["M9", 90.194, 41.972],
  ["M9", 90.194, 47.972],
  ["M9", 102.694, 35.972],
  ["M9", 102.694, 41.972],
  ["M9", 102.694, 47.972],
  ["M9", 90.194, 85.972],
  ["M9", 90.194, 91.972],
  ["M9", 90.194, 97.972],
  ["M9", 102.694, 85.972],
  ["M9", 102.694, 91.972],
  ["M9", 102.694, 97.972],
  ["M9", 90.194, 135.972],
  ["M9", 90.194, 141.972],
  ["M9", 90.194, 147.972],
  ["M9", 102.694, 135.972],
  ["M9", 102.694, 141.972],
  ["M9", 102.694, 147.972],
  ["M9", 90.194, 185.972],
  ["M9", 90.194, 191.972],
  ["M9", 90.194, 197.972],
  ["M9", 102.694, 185.972],
  ["M9", 102.694, 191.972],
  ["M9", 102.694, 197.972],
  ["M9", 90.194, 235.972],
  ["M9", 90.194, 241.972],
  ["M9", 90.194, 247.972],
  ["M9", 102.694, 235.972],
  ["M9", 102.694, 241.972],
  ["M9", 102.694, 247.972],
  ["M9", 90.194, 285.972],
  ["M9", 90.194, 291.972],
  ["M9", 90.194, 297.972],
  ["M9", 102.694, 285.972],
  ["M9", 102.694, 291.972],
  ["M9", 102.694, 297.972],
  ["M9", 90.194, 335.972],
  ["M9", 90.194, 341.972],
  ["M9", 90.194, 347.972],
  ["M9", 102.694, 335.972],
  ["M9", 102.694, 341.972],
  ["M9", 102.694, 347.972],
  ["M9", 90.194, 385.972],
  ["M9", 90.194, 391.972],
  ["M9", 90.194, 397.972],
  ["M9", 102.694, 385.972],
  ["M9", 102.694, 391.972],
  ["M9", 102.694, 397.972],
  ["M9", 140.194, 35.972],
  ["M9", 140.194, 41.972],
  ["M9", 140.194, 47.972],
  ["M9", 152.694, 35.972],
  ["M9", 152.694, 41.972],
  ["M9", 152.694, 47.972],
  ["M9", 140.194, 85.972],
  ["M9", 140.194, 91.972],
  ["M9", 140.194, 97.972],
  ["M9", 152.694, 85.972],
  ["M9", 152.694, 91.972],
  ["M9", 152.694, 97.972],
  ["M9", 140.194, 135.972],
  ["M9", 140.194, 141.972],
  ["M9", 140.194, 147.972],
  ["M9", 152.694, 135.972],
  ["M9", 152.694, 141.972],
  ["M9", 152.694, 147.972],
  ["M9", 140.194, 185.972],
  ["M9", 140.194, 191.972],
  ["M9", 140.194, 197.972],
  ["M9", 152.694, 185.972],
  ["M9", 152.694, 191.972],
  ["M9", 152.694, 197.972],
  ["M9", 140.194, 235.972],
  ["M9", 140.194, 241.972],
  ["M9", 140.194, 247.972],
  ["M9", 152.694, 235.972],
  ["M9", 152.694, 241.972],
  ["M9", 152.694, 247.972],
  ["M9", 140.194, 285.972],
  ["M9", 140.194, 291.972],
  ["M9", 140.194, 297.972],
  ["M9", 152.694, 285.972],
  ["M9", 152.694, 291.972],
  ["M9", 152.694, 297.972],
  ["M9", 140.194, 335.972],
  ["M9", 140.194, 341.972],
  ["M9", 140.194, 347.972],
  ["M9", 152.694, 335.972],
  ["M9", 152.694, 341.972],
  ["M9", 152.694, 347.972],
  ["M9", 140.194, 385.972],
  ["M9", 140.194, 391.972],
  ["M9", 140.194, 397.972],
  ["M9", 152.694, 385.972],
  ["M9", 152.694, 391.972],
  ["M9", 152.694, 397.972],
  ["M9", 190.194, 35.972],
  ["M9", 190.194, 41.972],
  ["M9", 190.194, 47.972],
  ["M9", 202.694, 35.972],
  ["M9", 202.694, 41.972],
  ["M9", 202.694, 47.972],
  ["M9", 190.194, 85.972],
  ["M9", 190.194, 91.972],
  ["M9", 190.194, 97.972],
  ["M9", 202.694, 85.972],
  ["M9", 202.694, 91.972],
  ["M9", 202.694, 97.972],
  ["M9", 190.194, 135.972],
  ["M9", 190.194, 141.972],
  ["M9", 190.194, 147.972],
  ["M9", 202.694, 135.972],
  ["M9", 202.694, 141.972],
  ["M9", 202.694, 147.972],
  ["M9", 190.194, 185.972],
  ["M9", 190.194, 191.972],
  ["M9", 190.194, 197.972],
  ["M9", 202.694, 185.972],
  ["M9", 202.694, 191.972],
  ["M9", 202.694, 197.972],
  ["M9", 190.194, 235.972],
  ["M9", 190.194, 241.972],
  ["M9", 190.194, 247.972],
  ["M9", 202.694, 235.972],
  ["M9", 202.694, 241.972],
  ["M9", 202.694, 247.972],
  ["M9", 190.194, 285.972],
  ["M9", 190.194, 291.972],
  ["M9", 190.194, 297.972],
  ["M9", 202.694, 285.972],
  ["M9", 202.694, 291.972],
  ["M9", 202.694, 297.972],
  ["M9", 190.194, 335.972],
  ["M9", 190.194, 341.972],
  ["M9", 190.194, 347.972],
  ["M9", 202.694, 335.972],
  ["M9", 202.694, 341.972],
  ["M9", 202.694, 347.972],
  ["M9", 190.194, 385.972],
  ["M9", 190.194, 391.972],
  ["M9", 190.194, 397.972],
  ["M9", 202.694, 385.972],
  ["M9", 202.694, 391.972],
  ["M9", 202.694, 397.972],
  ["M9", 240.194, 35.972],
  ["M9", 240.194, 41.972],
  ["M9", 240.194, 47.972],
  ["M9", 252.694, 35.972],
  ["M9", 252.694, 41.972],
  ["M9", 252.694, 47.972],
  ["M9", 240.194, 85.972],
  ["M9", 240.194, 91.972],
  ["M9", 240.194, 97.972],
  ["M9", 252.694, 85.972],
  ["M9", 252.694, 91.972],
  ["M9", 252.694, 97.972],
  ["M9", 240.194, 135.972],
  ["M9", 240.194, 141.972],
  ["M9", 240.194, 147.972],
  ["M9", 252.694, 135.972],
  ["M9", 252.694, 141.972],
  ["M9", 252.694, 147.972],
  ["M9", 240.194, 185.972],
  ["M9", 240.194, 191.972],
  ["M9", 240.194, 197.972],
  ["M9", 252.694, 185.972],
  ["M9", 252.694, 191.972],
  ["M9", 252.694, 197.972],
  ["M9", 240.194, 235.972],
  ["M9", 240.194, 241.972],
  ["M9", 240.194, 247.972],
  ["M9", 252.694, 235.972],
  ["M9", 252.694, 241.972],
  ["M9", 252.694, 247.972],
  ["M9", 240.194, 285.972],
  ["M9", 240.194, 291.972],
  ["M9", 240.194, 297.972],
  ["M9", 252.694, 285.972],
  ["M9", 252.694, 291.972],
  ["M9", 252.694, 297.972],
  ["M9", 240.194, 335.972],
  ["M9", 240.194, 341.972],
  ["M9", 240.194, 347.972],
  ["M9", 252.694, 335.972],
  ["M9", 252.694, 341.972],
  ["M9", 252.694, 347.972],
  ["M9", 240.194, 385.972],
  ["M9", 240.194, 391.972],
  ["M9", 240.194, 397.972],
  ["M9", 252.694, 385.972],
  ["M9", 252.694, 391.972],
  ["M9", 252.694, 397.972],
  ["M9", 290.194, 35.972],
  ["M9", 290.194, 41.972],
  ["M9", 290.194, 47.972],
  ["M9", 302.694, 35.972],
  ["M9", 302.694, 41.972],
  ["M9", 302.694, 47.972],
  ["M9", 290.194, 85.972],
  ["M9", 290.194, 91.972],
  ["M9", 290.194, 97.972],
  ["M9", 302.694, 85.972],
  ["M9", 302.694, 91.972],
  ["M9", 302.694, 97.972],
  ["M9", 290.194, 135.972],
  ["M9", 290.194, 141.972],
  ["M9", 290.194, 147.972],
  ["M9", 302.694, 135.972],
  ["M9", 302.694, 141.972],
  ["M9", 302.694, 147.972],
  ["M9", 290.194, 185.972],
  ["M9", 290.194, 191.972],
  ["M9", 290.194, 197.972],
  ["M9", 302.694, 185.972],
  ["M9", 302.694, 191.972],
  ["M9", 302.694, 197.972],
  ["M9", 290.194, 235.972],
  ["M9", 290.194, 241.972],
  ["M9", 290.194, 247.972],
  ["M9", 302.694, 235.972],
  ["M9", 302.694, 241.972],
  ["M9", 302.694, 247.972],
  ["M9", 290.194, 285.972],
  ["M9", 290.194, 291.972],
  ["M9", 290.194, 297.972],
  ["M9", 302.694, 285.972],
  ["M9", 302.694, 291.972],
  ["M9", 302.694, 297.972],
  ["M9", 290.194, 335.972],
  ["M9", 290.194, 341.972],
  ["M9", 290.194, 347.972],
  ["M9", 302.694, 335.972],
  ["M9", 302.694, 341.972],
  ["M9", 302.694, 347.972],
  ["M9", 290.194, 385.972],
  ["M9", 290.194, 391.972],
  ["M9", 290.194, 397.972],
  ["M9", 302.694, 385.972],
  ["M9", 302.694, 391.972],
  ["M9", 302.694, 397.972],
  ["M9", 340.194, 35.972],
  ["M9", 340.194, 41.972],
  ["M9", 340.194, 47.972],
  ["M9", 352.694, 35.972],
  ["M9", 352.694, 41.972],
  ["M9", 352.694, 47.972],
  ["M9", 340.194, 85.972],
  ["M9", 340.194, 91.972],
  ["M9", 340.194, 97.972],
  ["M9", 352.694, 85.972],
  ["M9", 352.694, 91.972],
  ["M9", 352.694, 97.972],
  ["M9", 340.194, 135.972],
  ["M9", 340.194, 141.972],
  ["M9", 340.194, 147.972],
  ["M9", 352.694, 135.972],
  ["M9", 352.694, 141.972],
  ["M9", 352.694, 147.972],
  ["M9", 340.194, 185.972],
  ["M9", 340.194, 191.972],
  ["M9", 340.194, 197.972],
  ["M9", 352.694, 185.972],
  ["M9", 352.694, 191.972],
  ["M9", 352.694, 197.972],
  ["M9", 340.194, 235.972],
  ["M9", 340.194, 241.972],
  ["M9", 340.194, 247.972],
  ["M9", 352.694, 235.972],
  ["M9", 352.694, 241.972],
  ["M9", 352.694, 247.972],
  ["M9", 340.194, 285.972],
  ["M9", 340.194, 291.972],
  ["M9", 340.194, 297.972],
  ["M9", 352.694, 285.972],
  ["M9", 352.694, 291.972],
  ["M9", 352.694, 297.972],
  ["M9", 340.194, 335.972],
  ["M9", 340.194, 341.972],
  ["M9", 340.194, 347.972],
  ["M9", 352.694, 335.972],
  ["M9", 352.694, 341.972],
  ["M9", 352.694, 347.972],
  ["M9", 340.194, 385.972],
  ["M9", 340.194, 391.972],
  ["M9", 340.194, 397.972],
  ["M9", 352.694, 385.972],
  ["M9", 352.694, 391.972],
  ["M9", 352.694, 397.972],
  ["M9", 390.194, 35.972],
  ["M9", 390.194, 41.972],
  ["M9", 390.194, 47.972],
  ["M9", 402.694, 35.972],
  ["M9", 402.694, 41.972],
  ["M9", 402.694, 47.972],
  ["M9", 390.194, 85.972],
  ["M9", 390.194, 91.972],
  ["M9", 390.194, 97.972],
  ["M9", 402.694, 85.972],
  ["M9", 402.694, 91.972],
  ["M9", 402.694, 97.972],
  ["M9", 390.194, 135.972],
  ["M9", 390.194, 141.972],
  ["M9", 390.194, 147.972],
  ["M9", 402.694, 135.972],
  ["M9", 402.694, 141.972],
  ["M9", 402.694, 147.972],
  ["M9", 390.194, 185.972],
  ["M9", 390.194, 191.972],
  ["M9", 390.194, 197.972],
  ["M9", 402.694, 185.972],
  ["M9", 402.694, 191.972],
  ["M9", 402.694, 197.972],
  ["M9", 390.194, 235.972],
  ["M9", 390.194, 241.972],
  ["M9", 390.194, 247.972],
  ["M9", 402.694, 235.972],
  ["M9", 402.694, 241.972],
  ["M9", 402.694, 247.972],
  ["M9", 390.194, 285.972],
  ["M9", 390.194, 291.972],
  ["M9", 390.194, 297.972],
  ["M9", 402.694, 285.972],
  ["M9", 402.694, 291.972],
  ["M9", 402.694, 297.972],
  ["M9", 390.194, 335.972],
  ["M9", 390.194, 341.972],
  ["M9", 390.194, 347.972],
  ["M9", 402.694, 335.972],
  ["M9", 402.694, 341.972],
  ["M9", 402.694, 347.972],
  ["M9", 390.194, 385.972],
  ["M9", 390.194, 391.972],
  ["M9", 390.194, 397.972],
  ["M9", 402.694, 385.972],
  ["M9", 402.694, 391.972],
  ["M9", 402.694, 397.972],
  ["M9", 440.194, 35.972],
  ["M9", 440.194, 41.972],
  ["M9", 440.194, 47.972],
  ["M9", 452.694, 35.972],
  ["M9", 452.694, 41.972],
  ["M9", 452.694, 47.972],
  ["M9", 440.194, 85.972],
  ["M9", 440.194, 91.972],
  ["M9", 440.194, 97.972],
  ["M9", 452.694, 85.972],
  ["M9", 452.694, 91.972],
  ["M9", 452.694, 97.972],
  ["M9", 440.194, 135.972],
  ["M9", 440.194, 141.972],
  ["M9", 440.194, 147.972],
  ["M9", 452.694, 135.972],
  ["M9", 452.694, 141.972],
  ["M9", 452.694, 147.972],
  ["M9", 440.194, 185.972],
  ["M9", 440.194, 191.972],
  ["M9", 440.194, 197.972],
  ["M9", 452.694, 185.972],
  ["M9", 452.694, 191.972],
  ["M9", 452.694, 197.972],
  ["M9", 440.194, 235.972],
  ["M9", 440.194, 241.972],
  ["M9", 440.194, 247.972],
  ["M9", 452.694, 235.972],
  ["M9", 452.694, 241.972],
  ["M9", 452.694, 247.972],
  ["M9", 440.194, 285.972],
  ["M9", 440.194, 291.972],
  ["M9", 440.194, 297.972],
  ["M9", 452.694, 285.972],
  ["M9", 452.694, 291.972],
  ["M9", 452.694, 297.972],
  ["M9", 440.194, 335.972],
  ["M9", 440.194, 341.972],
  ["M9", 440.194, 347.972],
  ["M9", 452.694, 335.972],
  ["M9", 452.694, 341.972],
  ["M9", 452.694, 347.972],
  ["M9", 440.194, 385.972],
  ["M9", 440.194, 391.972],
  ["M9", 440.194, 397.972],
  ["M9", 452.694, 385.972],
  ["M9", 452.694, 391.972],
  ["M9", 452.694, 397.972],
  ["M9", 490.194, 35.972],
  ["M9", 490.194, 41.972],
  ["M9", 490.194, 47.972],
  ["M9", 502.694, 35.972],
  ["M9", 502.694, 41.972],
  ["M9", 502.694, 47.972],
  ["M9", 490.194, 85.972],
  ["M9", 490.194, 91.972],
  ["M9", 490.194, 97.972],
  ["M9", 502.694, 85.972],
  ["M9", 502.694, 91.972],
  ["M9", 502.694, 97.972],
  ["M9", 490.194, 135.972],
  ["M9", 490.194, 141.972],
  ["M9", 490.194, 147.972],
  ["M9", 502.694, 135.972],
  ["M9", 502.694, 141.972],
  ["M9", 502.694, 147.972],
  ["M9", 490.194, 185.972],
  ["M9", 490.194, 191.972],
  ["M9", 490.194, 197.972],
  ["M9", 502.694, 185.972],
  ["M9", 502.694, 191.972],
  ["M9", 502.694, 197.972],
  ["M9", 490.194, 235.972],
  ["M9", 490.194, 241.972],
  ["M9", 490.194, 247.972],
  ["M9", 502.694, 235.972],
  ["M9", 502.694, 241.972],
  ["M9", 502.694, 247.972],
  ["M9", 490.194, 285.972],
  ["M9", 490.194, 291.972],
  ["M9", 490.194, 297.972],
  ["M9", 502.694, 285.972],
  ["M9", 502.694, 291.972],
  ["M9", 502.694, 297.972],
  ["M9", 490.194, 335.972],
  ["M9", 490.194, 341.972],
  ["M9", 490.194, 347.972],
  ["M9", 502.694, 335.972],
  ["M9", 502.694, 341.972],
  ["M9", 502.694, 347.972],
  ["M9", 490.194, 385.972],
  ["M9", 490.194, 391.972],
  ["M9", 490.194, 397.972],
  ["M9", 502.694, 385.972],
  ["M9", 502.694, 391.972],
  ["M9", 502.694, 397.972],
  ["M9", 540.194, 35.972],
  ["M9", 540.194, 41.972],
  ["M9", 540.194, 47.972],
  ["M9", 552.694, 35.972],
  ["M9", 552.694, 41.972],
  ["M9", 552.694, 47.972],
  ["M9", 540.194, 85.972],
  ["M9", 540.194, 91.972],
  ["M9", 540.194, 97.972],
  ["M9", 552.694, 85.972],
  ["M9", 552.694, 91.972],
  ["M9", 552.694, 97.972],
  ["M9", 540.194, 135.972],
  ["M9", 540.194, 141.972],
  ["M9", 540.194, 147.972],
  ["M9", 552.694, 135.972],
  ["M9", 552.694, 141.972],
  ["M9", 552.694, 147.972],
  ["M9", 540.194, 185.972],
  ["M9", 540.194, 191.972],
  ["M9", 540.194, 197.972],
  ["M9", 552.694, 185.972],
  ["M9", 552.694, 191.972],
  ["M9", 552.694, 197.972],
  ["M9", 540.194, 235.972],
  ["M9", 540.194, 241.972],
  ["M9", 540.194, 247.972],
  ["M9", 552.694, 235.972],
  ["M9", 552.694, 241.972],
  ["M9", 552.694, 247.972],
  ["M9", 540.194, 285.972],
  ["M9", 540.194, 291.972],
  ["M9", 540.194, 297.972],
  ["M9", 552.694, 285.972],
  ["M9", 552.694, 291.972],
  ["M9", 552.694, 297.972],
  ["M9", 540.194, 335.972],
  ["M9", 540.194, 341.972],
  ["M9", 540.194, 347.972],
  ["M9", 552.694, 335.972],
  ["M9", 552.694, 341.972],
  ["M9", 552.694, 347.972],
  ["M9", 540.194, 385.972],
  ["M9", 540.194, 391.972],
  ["M9", 540.194, 397.972],
  ["M9", 552.694, 385.972],
  ["M9", 552.694, 391.972],
  ["M9", 552.694, 397.972],
  ["M9", 590.194, 35.972],
  ["M9", 590.194, 41.972],
  ["M9", 590.194, 47.972],
  ["M9", 602.694, 35.972],
  ["M9", 602.694, 41.972],
  ["M9", 602.694, 47.972],
  ["M9", 590.194, 85.972],
  ["M9", 590.194, 91.972],
  ["M9", 590.194, 97.972],
  ["M9", 602.694, 85.972],
  ["M9", 602.694, 91.972],
  ["M9", 602.694, 97.972],
  ["M9", 590.194, 135.972],
  ["M9", 590.194, 141.972],
  ["M9", 590.194, 147.972],
  ["M9", 602.694, 135.972],
  ["M9", 602.694, 141.972],
  ["M9", 602.694, 147.972],
  ["M9", 590.194, 185.972],
  ["M9", 590.194, 191.972],
  ["M9", 590.194, 197.972],
  ["M9", 602.694, 185.972],
  ["M9", 602.694, 191.972],
  ["M9", 602.694, 197.972],
  ["M9", 590.194, 235.972],
  ["M9", 590.194, 241.972],
  ["M9", 590.194, 247.972],
  ["M9", 602.694, 235.972],
  ["M9", 602.694, 241.972],
  ["M9", 602.694, 247.972],
  ["M9", 590.194, 285.972],
  ["M9", 590.194, 291.972],
  ["M9", 590.194, 297.972],
  ["M9", 602.694, 285.972],
  ["M9", 602.694, 291.972],
  ["M9", 602.694, 297.972],
  ["M9", 590.194, 335.972],
  ["M9", 590.194, 341.972],
  ["M9", 590.194, 347.972],
  ["M9", 602.694, 335.972],
  ["M9", 602.694, 341.972],
  ["M9", 602.694, 347.972],
  ["M9", 590.194, 385.972],
  ["M9", 590.194, 391.972],
  ["M9", 590.194, 397.972],
  ["M9", 602.694, 385.972],
  ["M9", 602.694, 391.972],
  ["M9", 602.694, 397.972],
  ["M9", 640.194, 35.972],
  ["M9", 640.194, 41.972],
  ["M9", 640.194, 47.972],
  ["M9", 652.694, 35.972],
  ["M9", 652.694, 41.972],
  ["M9", 652.694, 47.972],
  ["M9", 640.194, 85.972],
  ["M9", 640.194, 91.972],
  ["M9", 640.194, 97.972],
  ["M9", 652.694, 85.972],
  ["M9", 652.694, 91.972],
  ["M9", 652.694, 97.972],
  ["M9", 640.194, 135.972],
  ["M9", 640.194, 141.972],
  ["M9", 640.194, 147.972],
  ["M9", 652.694, 135.972],
  ["M9", 652.694, 141.972],
  ["M9", 652.694, 147.972],
  ["M9", 640.194, 185.972],
  ["M9", 640.194, 191.972],
  ["M9", 640.194, 197.972],
  ["M9", 652.694, 185.972],
  ["M9", 652.694, 191.972],
  ["M9", 652.694, 197.972],
  ["M9", 640.194, 235.972],
  ["M9", 640.194, 241.972],
  ["M9", 640.194, 247.972],
  ["M9", 652.694, 235.972],
  ["M9", 652.694, 241.972],
  ["M9", 652.694, 247.972],
  ["M9", 640.194, 285.972],
  ["M9", 640.194, 291.972],
  ["M9", 640.194, 297.972],
  ["M9", 652.694, 285.972],
  ["M9", 652.694, 291.972],
  ["M9", 652.694, 297.972],
  ["M9", 640.194, 335.972],
  ["M9", 640.194, 341.972],
  ["M9", 640.194, 347.972],
  ["M9", 652.694, 335.972],
  ["M9", 652.694, 341.972],
  ["M9", 652.694, 347.972],
  ["M9", 640.194, 385.972],
  ["M9", 640.194, 391.972],
  ["M9", 640.194, 397.972],
  ["M9", 652.694, 385.972],
  ["M9", 652.694, 391.972],
  ["M9", 652.694, 397.972],
  ["M9", 690.194, 35.972],
  ["M9", 690.194, 41.972],
  ["M9", 690.194, 47.972],
  ["M9", 702.694, 35.972],
  ["M9", 702.694, 41.972],
  ["M9", 702.694, 47.972],
  ["M9", 690.194, 85.972],
  ["M9", 690.194, 91.972],
  ["M9", 690.194, 97.972],
  ["M9", 702.694, 85.972],
  ["M9", 702.694, 91.972],
  ["M9", 702.694, 97.972],
  ["M9", 690.194, 135.972],
  ["M9", 690.194, 141.972],
  ["M9", 690.194, 147.972],
  ["M9", 702.694, 135.972],
  ["M9", 702.694, 141.972],
  ["M9", 702.694, 147.972],
  ["M9", 690.194, 185.972],
  ["M9", 690.194, 191.972],
  ["M9", 690.194, 197.972],
  ["M9", 702.694, 185.972],
  ["M9", 702.694, 191.972],
  ["M9", 702.694, 197.972],
  ["M9", 690.194, 235.972],
  ["M9", 690.194, 241.972],
  ["M9", 690.194, 247.972],
  ["M9", 702.694, 235.972],
  ["M9", 702.694, 241.972],
  ["M9", 702.694, 247.972],
  ["M9", 690.194, 285.972],
  ["M9", 690.194, 291.972],
  ["M9", 690.194, 297.972],
  ["M9", 702.694, 285.972],
  ["M9", 702.694, 291.972],
  ["M9", 702.694, 297.972],
  ["M9", 690.194, 335.972],
  ["M9", 690.194, 341.972],
  ["M9", 690.194, 347.972],
  ["M9", 702.694, 335.972],
  ["M9", 702.694, 341.972],
  ["M9", 702.694, 347.972],
  ["M9", 690.194, 385.972],
  ["M9", 690.194, 391.972],
  ["M9", 690.194, 397.972],
  ["M9", 702.694, 385.972],
  ["M9", 702.694, 391.972],
  ["M9", 702.694, 397.972],
  ["M9", 740.194, 35.972],
  ["M9", 740.194, 41.972],
  ["M9", 740.194, 47.972],
  ["M9", 752.694, 35.972],
  ["M9", 752.694, 41.972],
  ["M9", 752.694, 47.972],
  ["M9", 740.194, 85.972],
  ["M9", 740.194, 91.972],
  ["M9", 740.194, 97.972],
  ["M9", 752.694, 85.972],
  ["M9", 752.694, 91.972],
  ["M9", 752.694, 97.972],
  ["M9", 740.194, 135.972],
  ["M9", 740.194, 141.972],
  ["M9", 740.194, 147.972],
  ["M9", 752.694, 135.972],
  ["M9", 752.694, 141.972],
  ["M9", 752.694, 147.972],
  ["M9", 740.194, 185.972],
  ["M9", 740.194, 191.972],
  ["M9", 740.194, 197.972],
  ["M9", 752.694, 185.972],
  ["M9", 752.694, 191.972],
  ["M9", 752.694, 197.972],
  ["M9", 740.194, 235.972],
  ["M9", 740.194, 241.972],
  ["M9", 740.194, 247.972],
  ["M9", 752.694, 235.972],
  ["M9", 752.694, 241.972],
  ["M9", 752.694, 247.972],
  ["M9", 740.194, 285.972],
  ["M9", 740.194, 291.972],
  ["M9", 740.194, 297.972],
  ["M9", 752.694, 285.972],
  ["M9", 752.694, 291.972],
  ["M9", 752.694, 297.972],
  ["M9", 740.194, 335.972],
  ["M9", 740.194, 341.972],
  ["M9", 740.194, 347.972],
  ["M9", 752.694, 335.972],
  ["M9", 752.694, 341.972],
  ["M9", 752.694, 347.972],
  ["M9", 740.194, 385.972],
  ["M9", 740.194, 391.972],
  ["M9", 740.194, 397.972],
  ["M9", 752.694, 385.972],
  ["M9", 752.694, 391.972],
  ["M9", 752.694, 397.972],
  ["M9", 790.194, 35.972],
  ["M9", 790.194, 41.972],
  ["M9", 790.194, 47.972],
  ["M9", 802.694, 35.972],
  ["M9", 802.694, 41.972],
  ["M9", 802.694, 47.972],
  ["M9", 790.194, 85.972],
  ["M9", 790.194, 91.972],
  ["M9", 790.194, 97.972],
  ["M9", 802.694, 85.972],
  ["M9", 802.694, 91.972],
  ["M9", 802.694, 97.972],
  ["M9", 790.194, 135.972],
  ["M9", 790.194, 141.972],
  ["M9", 790.194, 147.972],
  ["M9", 802.694, 135.972],
  ["M9", 802.694, 141.972],
  ["M9", 802.694, 147.972],
  ["M9", 790.194, 185.972],
  ["M9", 790.194, 191.972],
  ["M9", 790.194, 197.972],
  ["M9", 802.694, 185.972],
  ["M9", 802.694, 191.972],
  ["M9", 802.694, 197.972],
  ["M9", 790.194, 235.972],
  ["M9", 790.194, 241.972],
  ["M9", 790.194, 247.972],
  ["M9", 802.694, 235.972],
  ["M9", 802.694, 241.972],
  ["M9", 802.694, 247.972],
  ["M9", 790.194, 285.972],
  ["M9", 790.194, 291.972],
  ["M9", 790.194, 297.972],
  ["M9", 802.694, 285.972],
  ["M9", 802.694, 291.972],
  ["M9", 802.694, 297.972],
  ["M9", 790.194, 335.972],
  ["M9", 790.194, 341.972],
  ["M9", 790.194, 347.972],
  ["M9", 802.694, 335.972],
  ["M9", 802.694, 341.972],
  ["M9", 802.694, 347.972],
  ["M9", 790.194, 385.972],
  ["M9", 790.194, 391.972],
  ["M9", 790.194, 397.972],
  ["M9", 802.694, 385.972],
  ["M9", 802.694, 391.972],
  ["M9", 802.694, 397.972],
  ["M9", 840.194, 35.972],
  ["M9", 840.194, 41.972],
  ["M9", 840.194, 47.972],
  ["M9", 852.694, 35.972],
  ["M9", 852.694, 41.972],
  ["M9", 852.694, 47.972],
  ["M9", 840.194, 85.972],
  ["M9", 840.194, 91.972],
  ["M9", 840.194, 97.972],
  ["M9", 852.694, 85.972],
  ["M9", 852.694, 91.972],
  ["M9", 852.694, 97.972],
  ["M9", 840.194, 135.972],
  ["M9", 840.194, 141.972],
  ["M9", 840.194, 147.972],
  ["M9", 852.694, 135.972],
  ["M9", 852.694, 141.972],
  ["M9", 852.694, 147.972],
  ["M9", 840.194, 185.972],
  ["M9", 840.194, 191.972],
  ["M9", 840.194, 197.972],
  ["M9", 852.694, 185.972],
  ["M9", 852.694, 191.972],
  ["M9", 852.694, 197.972],
  ["M9", 840.194, 235.972],
  ["M9", 840.194, 241.972],
  ["M9", 840.194, 247.972],
  ["M9", 852.694, 235.972],
  ["M9", 852.694, 241.972],
  ["M9", 852.694, 247.972],
  ["M9", 840.194, 285.972],
  ["M9", 840.194, 291.972],
  ["M9", 840.194, 297.972],
  ["M9", 852.694, 285.972],
  ["M9", 852.694, 291.972],
  ["M9", 852.694, 297.972],
  ["M9", 840.194, 335.972],
  ["M9", 840.194, 341.972],
  ["M9", 840.194, 347.972],
  ["M9", 852.694, 335.972],
  ["M9", 852.694, 341.972],
  ["M9", 852.694, 347.972],
  ["M9", 840.194, 385.972],
  ["M9", 840.194, 391.972],
  ["M9", 840.194, 397.972],
  ["M9", 852.694, 385.972],
  ["M9", 852.694, 391.972],
  ["M9", 852.694, 397.972],
]
