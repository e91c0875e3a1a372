include = ["signoff/dmc_channel.limits.toml", "signoff/dmc_channel.common.toml"]
design = "designs/dmc_channel_eco1.json"

# ECO 1: bounded waits for an old read and an old write, on the released routed channel
[files]
synth = "build/eco1/dmc_channel/synth/dmc_channel.v"
def = "build/eco1/dmc_channel/pnr/final.def"
gds = "build/eco1/dmc_channel/pnr/final.gds"

# The ECO's own targets: the waits of R1 and R4 that the channel bench prints,
# at the bounds of the specification (section Wait bounds, age limit 16)
[[goal]]
figure = "bench_r1_read_wait_cycles"
max = 2668

[[goal]]
figure = "bench_r4_write_wait_cycles"
max = 603

[frozen]
start = "build/dmc_channel/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO of the pick on the released layout: the logic that the patched netlist no longer uses is removed, and cells that repair resized are legalized again; every other cell keeps its place"
# Written by eco/eco1/frozen_except.py from the ECO's eco_cells.txt
except = [
  # removed: old logic that the patched netlist no longer uses (267)
  "_19212_", "_20874_", "_20882_", "_20891_", "_20893_", "_21002_",
  "_21007_", "_21012_", "_21016_", "_21025_", "_21030_", "_21034_",
  "_21047_", "_21051_", "_21116_", "_21137_", "_21139_", "_21140_",
  "_21141_", "_21144_", "_21145_", "_21146_", "_21147_", "_21148_",
  "_21156_", "_21157_", "_21158_", "_21159_", "_21160_", "_21161_",
  "_21204_", "_21236_", "_21291_", "_21292_", "_21293_", "_21294_",
  "_21295_", "_21302_", "_21303_", "_21304_", "_21305_", "_21306_",
  "_21307_", "_21309_", "_21310_", "_21311_", "_21312_", "_21313_",
  "_21323_", "_21324_", "_21340_", "_21343_", "_21345_", "_21346_",
  "_21347_", "_21348_", "_21349_", "_21350_", "_21351_", "_21352_",
  "_21353_", "_21354_", "_21355_", "_21356_", "_21357_", "_21358_",
  "_21359_", "_21367_", "_21368_", "_21369_", "_21370_", "_21371_",
  "_21372_", "_21373_", "_21382_", "_21383_", "_21384_", "_21385_",
  "_21386_", "_21389_", "_21419_", "_21420_", "_21429_", "_21430_",
  "_21431_", "_21432_", "_21433_", "_21447_", "_21448_", "_21449_",
  "_21450_", "_21451_", "_21452_", "_21461_", "_21462_", "_21487_",
  "_21491_", "_21492_", "_21493_", "_21527_", "_21556_", "_21638_",
  "_21639_", "_21645_", "_21689_", "_21702_", "_21705_", "_21710_",
  "_21711_", "_21724_", "_21731_", "_21733_", "_21741_", "_21750_",
  "_21760_", "_21765_", "_21766_", "_21770_", "_21771_", "_21774_",
  "_21775_", "_21784_", "_21787_", "_21797_", "_32274_", "_32279_",
  "_32302_", "_32307_", "_32308_", "_32310_", "_32311_", "_32312_",
  "_32313_", "_32314_", "_32315_", "_32317_", "_32318_", "_32319_",
  "_32320_", "_32321_", "_32322_", "_32323_", "_32324_", "_32326_",
  "_32327_", "_32328_", "_32329_", "_32330_", "_32331_", "_32332_",
  "_32333_", "_32335_", "_32336_", "_32337_", "_32339_", "_32340_",
  "_32341_", "_32342_", "_32343_", "_32344_", "_32345_", "_32346_",
  "_32347_", "_32348_", "_32349_", "_32350_", "_32389_", "_32390_",
  "_32391_", "_32392_", "_32394_", "_32395_", "_32396_", "_32397_",
  "_32398_", "_32399_", "_32400_", "_32401_", "_32428_", "_32429_",
  "_32430_", "_32431_", "_32432_", "_32433_", "_32434_", "_32463_",
  "_32464_", "_32465_", "_32466_", "_32467_", "_32468_", "_32495_",
  "_32496_", "_32497_", "_32498_", "_32499_", "_32500_", "_32501_",
  "_32529_", "_32530_", "_32531_", "_32532_", "_32533_", "_32534_",
  "_32562_", "_32563_", "_32564_", "_32565_", "_32566_", "_32567_",
  "_32592_", "_32593_", "_32594_", "_32595_", "_32596_", "_32597_",
  "_32598_", "_32625_", "_32626_", "_32627_", "_37185_", "_37186_",
  "fanout11623", "fanout11624", "fanout11636", "fanout11637", "fanout11638", "fanout11639",
  "fanout11667", "fanout8757", "fanout8758", "fanout8759", "fanout8760", "fanout8761",
  "fanout8762", "fanout8763", "hold10858", "rebuffer3723", "rebuffer6043", "rebuffer6069",
  "rebuffer6714", "rebuffer9099", "remap9410", "remap9411", "remap9418", "remap9419",
  "remap9438", "remap9441", "remap9458", "remap9460", "remap9465", "remap9471",
  "remap9472", "remap9473", "remap9489", "remap9490", "remap9491", "remap9954",
  "remap9955", "remap9979", "remap9980", "remap9990", "remap9991", "remap9992",
  "remap9994", "remap9998", "remap9999",
  # removed: dead after its loads took the patched logic (79)
  "hold10263", "hold10784", "hold10785", "hold10786", "hold10790", "hold10791",
  "hold10792", "hold10808", "hold10809", "hold10822", "hold10823", "hold10842",
  "hold10843", "hold10897", "hold10927", "hold11041", "hold11063", "hold11132",
  "hold11142", "hold11290", "hold11514", "hold11515", "hold11699", "hold11713",
  "hold11714", "hold11718", "hold11720", "hold11721", "hold11723", "hold11727",
  "hold11731", "hold11735", "hold11736", "hold11742", "hold11747", "hold11748",
  "hold11750", "hold11754", "hold11758", "hold11760", "hold11772", "hold11773",
  "hold11838", "hold11846", "hold11849", "hold11852", "hold11854", "hold11862",
  "hold11864", "hold11865", "hold11868", "hold11870", "hold11873", "hold11875",
  "hold11883", "hold11891", "hold11893", "hold11896", "hold11897", "hold11907",
  "hold11919", "hold11922", "hold11924", "hold11932", "hold11935", "hold11940",
  "hold11954", "hold11968", "hold11969", "hold11971", "hold11973", "hold11975",
  "hold11979", "hold11980", "hold11987", "hold12001", "hold12002", "hold12008",
  "hold12030",
  # moved: legalized again after it was resized (40)
  "_20857_", "_20896_", "_20923_", "_20924_", "_20926_", "_21242_",
  "_21554_", "_21930_", "_22000_", "_31300_", "_32270_", "_32462_",
  "_32792_", "_32795_", "_36833_", "fanout11543", "fanout8418", "fanout9637",
  "fanout9643", "rebuffer10058", "rebuffer10086", "rebuffer10087", "rebuffer10090", "rebuffer10157",
  "rebuffer1933", "rebuffer1942", "rebuffer1948", "rebuffer1949", "rebuffer1953", "rebuffer1954",
  "rebuffer3802", "rebuffer5933", "rebuffer6614", "rebuffer6726", "rebuffer8835", "rebuffer9763",
  "rebuffer9764", "rebuffer9909", "rebuffer9911", "remap9367",
  # moved: moved by the repair of setup, hold or limits on extracted wires in func (3)
  "_21074_", "_21251_", "rebuffer6198",
  # moved: moved by the repair of setup, hold or limits in func (2)
  "hold10287", "rebuffer6215",
]
