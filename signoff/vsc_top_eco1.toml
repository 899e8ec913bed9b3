include = "signoff/vsc_top_eco1.limits.toml"
design = "build/eco1/src/design.json"

[vars]
tile_views = "build/flow/vsc_tile"

[files]
synth = "build/eco1/synth/vsc_top.v"
def = "build/eco1/flow/results/ihp-sg13g2/vsc_top/base/6_final.def"
gds = "build/eco1/flow/results/ihp-sg13g2/vsc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vsc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vsc_top.sdc"]
vars = { MODE = "shift" }

# the specification's budgets hold in shift too, and scan ports take a share of either period
[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "motor_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "vs_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 10]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "vsc_tile"
report = "build/signoff/vsc_tile/report.json"
lef = "$tile_views/vsc_tile.lef"
gds = "build/flow/vsc_tile/results/ihp-sg13g2/vsc_tile/base/6_final.gds"
lib = { slow = "$tile_views/vsc_tile_slow.lib", typical = "$tile_views/vsc_tile_typ.lib", fast = "$tile_views/vsc_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_commit_crossing.req", "u_regfile.u_commit_crossing.ack", "u_regfile.u_commit_crossing.engaged",
        "u_regfile.u_tilt_crossing.req", "u_regfile.u_tilt_crossing.ack", "u_regfile.u_tilt_crossing.engaged",
        "u_regfile.u_snapshot_crossing.req", "u_regfile.u_snapshot_crossing.ack"]
reason = "request, acknowledge and engaged flags of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
modes = ["func"]
reason = "the released core reset reaches the AHB-Lite side as CORE_RESET through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_commit_crossing.data_held", "u_regfile.u_tilt_crossing.data_held",
        "u_regfile.u_snapshot_crossing.data_held", "u_regfile.u_snapshot_crossing.first",
        "u_regfile.tilt_read_data"]
reason = "held words that change only while no transfer is in progress, taken on the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*.west_scan_rst_n"]
modes = ["func"]
reason = "the test reset feedthrough into the tiles, which scan mode alone selects; in functional mode each tile's reset mux takes its station chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at any time and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode drives every reset straight from the pin, which the tester holds high while it shifts"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the lockup latches at the chain outputs are added after placement"

# the chip feeds the block at both ends of every TopMetal2 strap, at the die's west and east
# edges, not along the whole strap that its pins cover; the points are written by
# flow/scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [
  ["TopMetal2", 2.0, 51.18],
  ["TopMetal2", 4657.84, 51.18],
  ["TopMetal2", 2.0, 126.78],
  ["TopMetal2", 4657.84, 126.78],
  ["TopMetal2", 2.0, 202.38],
  ["TopMetal2", 4657.84, 202.38],
  ["TopMetal2", 2.0, 277.98],
  ["TopMetal2", 4657.84, 277.98],
  ["TopMetal2", 2.0, 353.58],
  ["TopMetal2", 4657.84, 353.58],
  ["TopMetal2", 2.0, 429.18],
  ["TopMetal2", 4657.84, 429.18],
  ["TopMetal2", 2.0, 504.78],
  ["TopMetal2", 4657.84, 504.78],
  ["TopMetal2", 2.0, 580.38],
  ["TopMetal2", 4657.84, 580.38],
  ["TopMetal2", 2.0, 655.98],
  ["TopMetal2", 4657.84, 655.98],
  ["TopMetal2", 2.0, 731.58],
  ["TopMetal2", 4657.84, 731.58],
  ["TopMetal2", 2.0, 807.18],
  ["TopMetal2", 4657.84, 807.18],
  ["TopMetal2", 2.0, 882.78],
  ["TopMetal2", 4657.84, 882.78],
  ["TopMetal2", 2.0, 958.38],
  ["TopMetal2", 4657.84, 958.38],
  ["TopMetal2", 2.0, 1033.98],
  ["TopMetal2", 4657.84, 1033.98],
  ["TopMetal2", 2.0, 1109.58],
  ["TopMetal2", 4657.84, 1109.58],
  ["TopMetal2", 2.0, 1185.18],
  ["TopMetal2", 4657.84, 1185.18],
]
sources.VSS = [
  ["TopMetal2", 2.0, 13.38],
  ["TopMetal2", 4657.84, 13.38],
  ["TopMetal2", 2.0, 88.98],
  ["TopMetal2", 4657.84, 88.98],
  ["TopMetal2", 2.0, 164.58],
  ["TopMetal2", 4657.84, 164.58],
  ["TopMetal2", 2.0, 240.18],
  ["TopMetal2", 4657.84, 240.18],
  ["TopMetal2", 2.0, 315.78],
  ["TopMetal2", 4657.84, 315.78],
  ["TopMetal2", 2.0, 391.38],
  ["TopMetal2", 4657.84, 391.38],
  ["TopMetal2", 2.0, 466.98],
  ["TopMetal2", 4657.84, 466.98],
  ["TopMetal2", 2.0, 542.58],
  ["TopMetal2", 4657.84, 542.58],
  ["TopMetal2", 2.0, 618.18],
  ["TopMetal2", 4657.84, 618.18],
  ["TopMetal2", 2.0, 693.78],
  ["TopMetal2", 4657.84, 693.78],
  ["TopMetal2", 2.0, 769.38],
  ["TopMetal2", 4657.84, 769.38],
  ["TopMetal2", 2.0, 844.98],
  ["TopMetal2", 4657.84, 844.98],
  ["TopMetal2", 2.0, 920.58],
  ["TopMetal2", 4657.84, 920.58],
  ["TopMetal2", 2.0, 996.18],
  ["TopMetal2", 4657.84, 996.18],
  ["TopMetal2", 2.0, 1071.78],
  ["TopMetal2", 4657.84, 1071.78],
  ["TopMetal2", 2.0, 1147.38],
  ["TopMetal2", 4657.84, 1147.38],
  ["TopMetal2", 2.0, 1222.98],
  ["TopMetal2", 4657.84, 1222.98],
]

# the kit's extra rules take over an hour on a die of this size and run on one core
[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at the end of each of the top's own chains, open while its clock is low, holds the last bit through the high phase for the tester"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a register slave treats sequential and non-sequential transfers alike, so only htrans[1] tells a transfer from idle or busy"

# the threshold's own run: the bench of release 1.0 has the twelve runs that a bench may hold
[[extra_bench]]
top = "vsc_tb"
files = ["build/eco1/src/tb/vsc_tb_write_check.sv", "build/eco1/src/tb/vsc_tb_ahb_master.sv",
         "build/eco1/src/tb/vsc_tb_beam_driver.sv", "build/eco1/src/tb/vsc_tb_store.sv",
         "build/eco1/src/tb/vsc_tb_monitor.sv", "build/eco1/src/tb/vsc_tb.sv"]
plusargs = ["+test=blend_threshold"]

# the patch's size, set before its first sign-off: 1,557 copied cells, 40 flops and their ties,
# with room for the repair's buffers; 624 cells swept and 2,753 nets touched
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 3600

[frozen]
start = "build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes the sweep averager and the register file on the released routed top: the cells that the patch swept are gone from placement, and its 40 new flops are sinks of the released tree"
# except: written by flow/scripts/eco_frozen.py from the ECO stage's record
except = [
  "_27530_", "_27531_", "_27532_", "_27533_", "_27561_", "_27565_",
  "_27566_", "_27568_", "_27569_", "_27570_", "_27571_", "_27573_",
  "_27574_", "_27576_", "_27584_", "_27585_", "_27586_", "_27587_",
  "_27591_", "_27592_", "_27593_", "_27594_", "_27595_", "_27596_",
  "_27597_", "_27598_", "_27599_", "_27600_", "_27601_", "_27602_",
  "_27603_", "_27604_", "_27605_", "_27606_", "_27609_", "_27610_",
  "_27612_", "_27613_", "_27614_", "_27615_", "_27616_", "_27617_",
  "_27618_", "_27629_", "_27632_", "_27636_", "_27637_", "_27638_",
  "_27659_", "_27663_", "_27677_", "_27680_", "_27681_", "_27685_",
  "_27690_", "_27695_", "_27696_", "_27703_", "_27706_", "_27713_",
  "_27714_", "_27715_", "_27724_", "_27726_", "_27732_", "_27733_",
  "_27742_", "_27743_", "_27748_", "_27749_", "_27750_", "_27761_",
  "_27762_", "_27765_", "_27766_", "_27767_", "_28931_", "_28932_",
  "_28938_", "_28951_", "_28982_", "_28985_", "_28990_", "_29022_",
  "_29039_", "_29042_", "_29080_", "_29082_", "_29084_", "_29086_",
  "_29115_", "_29117_", "_29122_", "_29124_", "_29185_", "_29186_",
  "_29189_", "_29210_", "_29212_", "_29225_", "_29226_", "_29227_",
  "_29230_", "_29622_", "_29623_", "_29625_", "_29660_", "_29661_",
  "_29662_", "_29663_", "_29695_", "_29696_", "_29699_", "_29731_",
  "_29733_", "_29735_", "_29736_", "_29761_", "_29808_", "_29809_",
  "_29810_", "_29812_", "_29835_", "_29837_", "_29857_", "_29859_",
  "_29861_", "_29872_", "_29873_", "_29874_", "_29877_", "_30016_",
  "_30017_", "_30018_", "_30054_", "_30055_", "_30056_", "_30058_",
  "_30084_", "_30088_", "_30089_", "_30092_", "_30123_", "_30124_",
  "_30125_", "_30127_", "_30151_", "_30154_", "_30155_", "_30157_",
  "_30182_", "_30183_", "_30185_", "_30202_", "_30204_", "_30216_",
  "_30219_", "_30220_", "_30404_", "_30406_", "_30409_", "_30410_",
  "_30454_", "_30455_", "_30460_", "_30462_", "_30495_", "_30497_",
  "_30537_", "_30539_", "_30541_", "_30568_", "_30569_", "_30571_",
  "_30572_", "_30598_", "_30599_", "_30602_", "_30610_", "_30626_",
  "_30627_", "_30628_", "_30654_", "_30655_", "_30657_", "_30658_",
  "_30659_", "_30753_", "_30765_", "_30767_", "_30768_", "_30769_",
  "_30771_", "_30775_", "_30776_", "_30789_", "_30790_", "_30793_",
  "_30811_", "_30820_", "_30821_", "_30823_", "_30826_", "_30827_",
  "_30833_", "_30835_", "_30859_", "_30884_", "_30886_", "_30915_",
  "_30916_", "_30920_", "_30922_", "_31067_", "_31070_", "_31072_",
  "_31087_", "_31091_", "_31092_", "_31093_", "_31094_", "_31098_",
  "_31103_", "_31121_", "_31124_", "_31138_", "_31139_", "_31140_",
  "_31141_", "_31142_", "_31236_", "_31295_", "_31296_", "_31299_",
  "_31325_", "_31329_", "_31335_", "_31336_", "_31338_", "_31363_",
  "_31368_", "_31369_", "_31370_", "_31397_", "_31398_", "_31399_",
  "_31426_", "_31427_", "_31429_", "_31452_", "_31455_", "_31456_",
  "_31457_", "_31458_", "_31459_", "_31483_", "_31484_", "_31485_",
  "_31486_", "_31502_", "_31679_", "_31680_", "_31682_", "_31715_",
  "_31716_", "_31717_", "_31719_", "_31745_", "_31747_", "_31748_",
  "_31749_", "_31771_", "_31786_", "_31788_", "_31810_", "_31811_",
  "_31814_", "_31815_", "_31816_", "_31818_", "_31840_", "_31842_",
  "_31844_", "_31858_", "_31859_", "_31860_", "_31871_", "_31875_",
  "_31955_", "_31956_", "_31957_", "_31995_", "_31996_", "_31997_",
  "_31999_", "_32028_", "_32029_", "_32067_", "_32069_", "_32334_",
  "_32339_", "_32341_", "_32362_", "_32365_", "_32366_", "_32380_",
  "_32385_", "_32386_", "_32387_", "_32402_", "_32427_", "_35117_",
  "_35118_", "_35121_", "_35122_", "_35123_", "_35124_", "_35127_",
  "_35128_", "_35129_", "_35130_", "_35132_", "_35133_", "_35134_",
  "_35136_", "_35137_", "_35138_", "_35139_", "_35140_", "_35141_",
  "_35142_", "_35143_", "_35144_", "_35145_", "_35146_", "_35147_",
  "_35148_", "_35149_", "_35152_", "_35153_", "_35154_", "_35155_",
  "_35156_", "_35158_", "_35159_", "_35160_", "_35161_", "_35162_",
  "_35163_", "_35164_", "_35166_", "_35168_", "_35169_", "_35170_",
  "_35171_", "_35173_", "_35174_", "_35175_", "_35176_", "_35177_",
  "_35178_", "_35179_", "_35180_", "_35181_", "_35182_", "_35183_",
  "_35184_", "_35185_", "_35186_", "_35187_", "_35188_", "_35189_",
  "_35190_", "_35191_", "_35192_", "_35193_", "_35194_", "_35195_",
  "_35196_", "_35197_", "_35200_", "_35201_", "_35202_", "_35203_",
  "_35206_", "_35207_", "_35208_", "_35209_", "_35210_", "_35211_",
  "_35212_", "_35213_", "_35214_", "_35215_", "_35216_", "_35217_",
  "_35218_", "_35219_", "_35220_", "_35221_", "_35222_", "_35223_",
  "_35224_", "_35225_", "_35226_", "_35227_", "_35228_", "_35229_",
  "_35230_", "_35231_", "_35232_", "_35233_", "_35234_", "_35235_",
  "_35236_", "_35237_", "_35238_", "_35239_", "_35240_", "_35241_",
  "_35242_", "_35243_", "_35244_", "_35246_", "_46282_", "_53750_",
  "_53754_", "_53755_", "_53756_", "_53757_", "_53758_", "_53759_",
  "_53760_", "_53936_", "fanout43052", "fanout43491", "fanout43845", "fanout43874",
  "fanout44021", "fanout44028", "load_slew43661", "load_slew44761", "load_slew44798", "load_slew44799",
  "load_slew44800", "load_slew44819", "load_slew44847", "load_slew44862", "load_slew44906", "load_slew48562",
  "rebuffer45702", "rebuffer45703", "rebuffer45710", "rebuffer45711", "rebuffer45712", "rebuffer45713",
  "rebuffer45714", "rebuffer45715", "rebuffer45721", "rebuffer45722", "rebuffer45723", "rebuffer45724",
  "rebuffer45728", "rebuffer45729", "rebuffer45733", "rebuffer45734", "rebuffer45735", "rebuffer45738",
  "rebuffer46549", "rebuffer46560", "rebuffer47037", "rebuffer47041", "rebuffer47048", "rebuffer47051",
  "rebuffer47054", "rebuffer47056", "rebuffer48735", "rebuffer48736", "rebuffer48737", "rebuffer48739",
  "rebuffer48740", "rebuffer48741", "rebuffer48743", "rebuffer49112", "rebuffer49162", "rebuffer49197",
  "rebuffer49198", "rebuffer49199", "rebuffer49200", "rebuffer49201", "rebuffer49309", "rebuffer49367",
  "rebuffer49368", "rebuffer49372", "rebuffer49385", "rebuffer49402", "rebuffer49403", "rebuffer49404",
  "rebuffer49407", "rebuffer49417", "rebuffer49420", "rebuffer49428", "rebuffer49430", "rebuffer49432",
  "rebuffer49435", "rebuffer49443", "rebuffer49447", "rebuffer49451", "rebuffer49459", "rebuffer50234",
  "rebuffer50235", "rebuffer50241", "rebuffer50242", "rebuffer50247", "rebuffer50248", "remap47114",
  "remap47115", "remap47137", "remap47139", "remap47144", "remap47145", "remap47148",
  "remap47149", "remap47150", "remap47151", "remap47252", "remap47254", "remap47255",
  "remap47256", "remap47257", "remap47258", "remap47261", "remap47269", "remap47679",
  "remap47680", "remap47683", "remap47684", "remap49816", "remap49817", "remap49818",
  "remap49819", "remap49820", "remap49821", "remap49822", "remap49842", "remap49861",
  "remap49882", "remap49883", "remap49884", "remap49897", "remap49918", "remap49919",
  "remap49940", "remap49941", "remap49942", "remap49964", "remap49991", "remap49992",
  "remap50001", "remap50008", "remap50009", "remap50018", "remap50019", "remap50028",
  "remap50035", "remap50038", "remap50049", "remap50050", "remap50052", "remap50053",
  "remap50054", "remap50055", "remap50061", "remap50068", "remap50362", "remap50418",
  "remap50419", "remap50431", "remap50446", "remap50470", "remap50483", "remap50485",
  "remap50486", "remap50487", "remap50494", "remap50495", "remap50496", "remap50502",
  "remap50505", "remap50506", "remap50516", "remap50517", "remap50518", "remap50519",
  "remap50520", "remap50529", "remap50535", "remap50537", "remap50538", "remap50545",
  "remap50546", "remap50547", "remap50548", "remap50556", "remap50557", "remap50564",
  "remap50565", "remap50990", "remap51018", "remap51019", "remap51020", "remap51035",
  "remap51036", "remap51071", "remap51072", "remap51073", "remap51074", "remap51077",
  "remap51080", "remap51081", "remap51084", "remap51085", "remap51086", "remap51087",
  "u_averager.threshold[0]$_DFF_PP1_", "u_averager.threshold[1]$_DFF_PP1_", "u_averager.threshold[2]$_DFF_PP1_", "u_averager.threshold[3]$_DFF_PP1_", "u_averager.threshold[4]$_DFF_PP1_", "u_averager.threshold[5]$_DFF_PP1_",
  "u_averager.threshold[6]$_DFF_PP1_", "u_averager.threshold[7]$_DFF_PP1_", "u_regfile.set_pending[156]$_DFFE_PP0P_", "u_regfile.set_pending[157]$_DFFE_PP0P_", "u_regfile.set_pending[158]$_DFFE_PP0P_", "u_regfile.set_pending[159]$_DFFE_PP0P_",
  "u_regfile.set_pending[160]$_DFFE_PP0P_", "u_regfile.set_pending[161]$_DFFE_PP0P_", "u_regfile.set_pending[162]$_DFFE_PP0P_", "u_regfile.set_pending[163]$_DFFE_PP0P_", "u_regfile.staging[156]$_DFFE_PN1P_", "u_regfile.staging[157]$_DFFE_PN1P_",
  "u_regfile.staging[158]$_DFFE_PN1P_", "u_regfile.staging[159]$_DFFE_PN1P_", "u_regfile.staging[160]$_DFFE_PN1P_", "u_regfile.staging[161]$_DFFE_PN1P_", "u_regfile.staging[162]$_DFFE_PN1P_", "u_regfile.staging[163]$_DFFE_PN1P_",
  "u_regfile.u_commit_crossing.data_held[156]$_DFFE_PP_", "u_regfile.u_commit_crossing.data_held[157]$_DFFE_PP_", "u_regfile.u_commit_crossing.data_held[158]$_DFFE_PP_", "u_regfile.u_commit_crossing.data_held[159]$_DFFE_PP_", "u_regfile.u_commit_crossing.data_held[160]$_DFFE_PP_", "u_regfile.u_commit_crossing.data_held[161]$_DFFE_PP_",
  "u_regfile.u_commit_crossing.data_held[162]$_DFFE_PP_", "u_regfile.u_commit_crossing.data_held[163]$_DFFE_PP_", "u_scheduler.set_active[156]$_DFFE_PP0P_", "u_scheduler.set_active[157]$_DFFE_PP0P_", "u_scheduler.set_active[158]$_DFFE_PP0P_", "u_scheduler.set_active[159]$_DFFE_PP0P_",
  "u_scheduler.set_active[160]$_DFFE_PP0P_", "u_scheduler.set_active[161]$_DFFE_PP0P_", "u_scheduler.set_active[162]$_DFFE_PP0P_", "u_scheduler.set_active[163]$_DFFE_PP0P_",
]
# end of except
