# Release 1.6: release 1.4 with each library copy in one single-port memory on clk (make sp-final), release 1.4's
# sources with the patches of sp/ and chan/sp.patch, built at 1.0 ns on the base tile of release 1.4 as a hard macro, in build/top_sp
include = ["signoff/gokarna_dm_sp.limits.toml", "signoff/gokarna_dm.power.toml"]
design = "designs/gokarna_dm_sp.json"
patience = 3

[files]
synth = "build/top_sp/synth/gokarna_dm.v"
def = "build/top_sp/final.def"
gds = "build/top_sp/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/gokarna_dm_sp.sdc"]
vars = { DM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/gokarna_dm_sp.sdc"]
vars = { DM_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "dm_tile"
lef = "views/spare/dm_tile.lef"
gds = "build/tile_spare/final.gds"
lib = { SS = "views/spare/dm_tile_SS.lib", TT = "views/spare/dm_tile_TT.lib", FF = "views/spare/dm_tile_FF.lib" }
report = "build/tile_spare/signoff-full/report.json"

[[inserted]]
hold = { scan_en = 0, "chain*u_lockup.u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan; the stitch feeds each lockup in front of a tile from the top's own chain instead of scan_in, and with scan_en low the lockups carry no functional data, so their D is held in the comparison"

[[rebuilt]]
committed = "views/spare/dm_tile*"
built = "build/tile_spare/views/dm_tile*"

[[allow]]
what = "latch"
names = ["*u_lockup*"]
reason = "a lockup latch ends each scan segment on its launching clock"

[[allow]]
what = "latch"
names = ["u_scan_lockup_hclk_*"]
reason = "the stitcher ends the hclk segment of a chain with a lockup latch on hclk before the chain goes on with clk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave answers IDLE and BUSY alike and starts NONSEQ and SEQ transfers alike, so only htrans[1] is read"

# resets, each released through its own dm_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by the first stage of the two-flop dm_sync in its own domain"

# handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_link.req*", "u_link.crst_seen*", "u_link.flush*"]
to = ["u_feeder.u_req_sync.meta*", "u_feeder.u_seen_sync.meta*", "u_feeder.u_flush_sync.meta*"]
modes = ["func"]
reason = "req, crst_seen and flush are levels of the fabric, each taken into the compute domain by a dm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_feeder.ack*", "u_feeder.crst*", "u_feeder.flushed*"]
to = ["u_link.u_ack_sync.meta*", "u_link.u_crst_sync.meta*", "u_link.u_flushed_sync.meta*"]
modes = ["func"]
reason = "ack, crst and flushed are levels of the compute domain, each taken into the fabric by a dm_sync"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_link.hold_*"]
gated_by = ["u_feeder.u_req_sync.q*"]
modes = ["func"]
reason = "the holding register, write data included, is written only while req is low and is copied once after the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_feeder.result_*"]
gated_by = ["u_link.u_ack_sync.q*"]
modes = ["func"]
reason = "the result register is written before ack rises and is taken by the fabric after the synchronized ack"

# the bars on the benches' mutants, as the release 1.1 top meets them: 28 of 30 drawn over all modules
# and 20 of 20 in control logic
[[goal]]
figure = "mutants_percent"
min = 93.3

[[goal]]
figure = "control_mutants_percent"
min = 100
