include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.power.toml"]
name = "ibw_top-eco"
design = "designs/ibw_top_eco.json"

[files]
synth = "build/eco/synth/ibw_top.v"
def = "build/layout/ibw_top/eco_function.def"
gds = "build/layout/ibw_top/eco_function.gds"

# Port budgets that the locked limits leave to the implementation: scan ports in both modes,
# and the functional ports in shift mode, where the SDC keeps their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[mode]]
name = "func"
sdc = ["constraints/ibw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibw_top.shift.sdc"]

[[macro]]
name = "ibw_bank"
lef = "build/layout/ibw_bank/abstract.lef"
gds = "build/layout/ibw_bank/final.gds"
lib = { slow = "build/layout/ibw_bank/ibw_bank_slow.lib", typical = "build/layout/ibw_bank/ibw_bank_typical.lib", fast = "build/layout/ibw_bank/ibw_bank_fast.lib" }
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/lib/fakeram_256x64.lib" }
model = ["kit/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/kit/lef/fakeram7_256x32.lef"
lib = { typical = "build/kit/lib/fakeram7_256x32.lib" }
model = ["kit/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/lib/fakeregfile_64x64.lib" }
model = ["kit/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "build/kit/lef/fakeram7_64x28.lef"
lib = { typical = "build/kit/lib/fakeram7_64x28.lib" }
model = ["kit/models/fakeram7_64x28.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.write_gray*"]
to = ["u_rx.u_fifo.u_write_pointer_sync.*"]
reason = "Gray write pointer of the input FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.read_gray*"]
to = ["u_rx.u_fifo.u_read_pointer_sync.*"]
reason = "Gray read pointer of the input FIFO into clk_rx"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.write_reset_q", "u_rx.u_fifo.u_rx_reset.*"]
to = ["u_rx.u_fifo.u_rx_in_core.*"]
reason = "rx reset and the FIFO write side's reset state, carried into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.read_reset_q", "core_rst"]
to = ["u_rx.u_fifo.u_core_in_rx.*"]
reason = "core reset and the FIFO read side's reset state, carried into clk_rx"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_fifo.g_entry*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "outside reset pins, asserted at once and released on each clock by ibw_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[frozen]
start = "build/layout/ibw_top/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The except list is copied from build/layout/ibw_top/eco_function_frozen.toml, which the functional ECO
# stage writes from the cells that it sweeps. A stale list fails the check: a removed cell left out fails
# placement, and a listed name that matches no change fails listed.
except = [
  "_49328_",
  "_62189_",
  "_62190_",
  "_62191_",
  "_62192_",
  "_62193_",
  "_62194_",
  "_62195_",
  "_62196_",
  "_62197_",
  "_62198_",
  "_62199_",
  "_62200_",
  "_62201_",
  "_62202_",
  "_62203_",
  "_62204_",
  "_62205_",
  "_62206_",
  "_62207_",
  "_62208_",
  "_62209_",
  "_62210_",
  "_62211_",
  "_62212_",
  "_62213_",
  "_62214_",
  "_62215_",
  "_62216_",
  "_62217_",
  "_62218_",
  "_62219_",
  "_62220_",
  "_62221_",
  "_62222_",
  "_62223_",
  "_62224_",
  "_62225_",
  "_62227_",
  "_62228_",
  "_62229_",
  "_62230_",
  "_62231_",
  "_62232_",
  "_62233_",
  "_62234_",
  "_62235_",
  "_62236_",
  "_62237_",
  "_62238_",
  "_62239_",
  "_62240_",
  "_62241_",
  "_62242_",
  "_62243_",
  "_62244_",
  "_62245_",
  "_62246_",
  "_62247_",
  "_62248_",
  "_62249_",
  "_62250_",
  "_62251_",
  "_62252_",
  "_62254_",
  "_62255_",
  "_62256_",
  "_62257_",
  "_62258_",
  "_62259_",
  "_62260_",
  "_62261_",
  "_62262_",
  "_62263_",
  "_62264_",
  "_62265_",
  "_62266_",
  "_62267_",
  "_62268_",
  "_62269_",
  "_62270_",
  "_62271_",
  "_62272_",
  "_62273_",
  "_62274_",
  "_62275_",
  "_62276_",
  "_62277_",
  "_62278_",
  "_62279_",
  "_62280_",
  "_62281_",
  "_62282_",
  "_62283_",
  "_62284_",
  "_62285_",
  "_62286_",
  "_62287_",
  "_62288_",
  "_62289_",
  "_62290_",
  "_62291_",
  "_62292_",
  "_62293_",
  "_62294_",
  "_62295_",
  "_62296_",
  "_62297_",
  "_62298_",
  "_62299_",
  "_62300_",
  "_62301_",
  "_62302_",
  "_62303_",
  "_62304_",
  "_62305_",
  "_62306_",
  "_62307_",
  "_62308_",
  "_62309_",
  "_62310_",
  "_62311_",
  "_62312_",
  "_62313_",
  "_62314_",
  "_62315_",
  "_62316_",
  "_62317_",
  "_62318_",
  "_62319_",
  "_62320_",
  "_62321_",
  "_62322_",
  "_62323_",
  "_62324_",
  "_62325_",
  "_62326_",
  "_62327_",
  "_62328_",
  "_62329_",
  "_62330_",
  "_62331_",
  "_62332_",
  "_62333_",
  "_62334_",
  "_62335_",
  "_62336_",
  "_62337_",
  "_62338_",
  "_62339_",
  "_62340_",
  "_62341_",
  "_62342_",
  "_62343_",
  "_62344_",
  "_62345_",
  "_62346_",
  "_62347_",
  "_62348_",
  "_62349_",
  "_62350_",
  "_62351_",
  "_62352_",
  "_62353_",
  "_62354_",
  "_62355_",
  "_62356_",
  "_62357_",
  "_62358_",
  "_62359_",
  "_62360_",
  "_62361_",
  "_62362_",
  "_62363_",
  "_62364_",
  "_62365_",
  "_62366_",
  "_62367_",
  "_62368_",
  "_62369_",
  "_62370_",
  "_62371_",
  "_62372_",
  "_62373_",
  "_62374_",
  "_62375_",
  "_62376_",
  "_62377_",
  "_62378_",
  "_62379_",
  "_62380_",
  "_62381_",
  "_62382_",
  "_62383_",
  "_62384_",
  "_62385_",
  "_62386_",
  "_62387_",
  "_62388_",
  "_62389_",
  "_62390_",
  "_62391_",
  "_62392_",
  "_62393_",
  "_62394_",
  "_62395_",
  "_62396_",
  "_62397_",
  "_62398_",
  "_62399_",
  "_62400_",
  "_62401_",
  "_62402_",
  "_62403_",
  "_62404_",
  "_62405_",
  "_62406_",
  "_62407_",
  "_62408_",
  "_62409_",
  "_62410_",
  "_62411_",
  "_62412_",
  "_62413_",
  "_62414_",
  "_62415_",
  "_62416_",
  "_62417_",
  "_62418_",
  "_62419_",
  "_62420_",
  "_62421_",
  "_62422_",
  "_62423_",
  "_62424_",
  "_62425_",
  "_62426_",
  "_62427_",
  "_62428_",
  "_62429_",
  "_62430_",
  "_62431_",
  "_62432_",
  "_62433_",
  "_62434_",
  "_62435_",
  "_62436_",
  "_62437_",
  "_62438_",
  "_62439_",
  "_62440_",
  "_62441_",
  "_62442_",
  "_62443_",
  "_62444_",
  "_62445_",
  "_62446_",
  "_62447_",
  "_62448_",
  "_62449_",
  "_62450_",
  "_62451_",
  "_62452_",
  "_62453_",
  "_62454_",
  "_62455_",
  "_62456_",
  "_62458_",
  "_62459_",
  "_62460_",
  "_62461_",
  "_62462_",
  "_62463_",
  "_62464_",
  "_62465_",
  "_62466_",
  "_62467_",
  "_62468_",
  "_62469_",
  "_62470_",
  "_62471_",
  "_62472_",
  "_62473_",
  "_62474_",
  "_62475_",
  "_62476_",
  "_62477_",
  "_62478_",
  "_62479_",
  "_62480_",
  "_62481_",
  "_62482_",
  "_62483_",
  "_62484_",
  "_62485_",
  "_62486_",
  "_62487_",
  "_62488_",
  "_62489_",
  "_62490_",
  "_62491_",
  "_62492_",
  "_62493_",
  "_62494_",
  "_62495_",
  "_62496_",
  "_62497_",
  "_62498_",
  "_62499_",
  "_62500_",
  "_62501_",
  "_62502_",
  "_62503_",
  "_62534_",
  "_62722_",
  "_62723_",
  "_62724_",
  "_62725_",
  "_62726_",
  "_62727_",
  "_62728_",
  "_62729_",
  "_62730_",
  "_62731_",
  "_62732_",
  "_62733_",
  "_62734_",
  "_62735_",
  "_62736_",
  "_62737_",
  "_62738_",
  "_62739_",
  "_62740_",
  "_62741_",
  "_62742_",
  "_62743_",
  "_62744_",
  "_62745_",
  "_62746_",
  "_62747_",
  "_62748_",
  "_62749_",
  "_62750_",
  "_62751_",
  "_62752_",
  "_62753_",
  "_62754_",
  "_62755_",
  "_62756_",
  "_62757_",
  "_62758_",
  "_62759_",
  "_62760_",
  "_62761_",
  "_62762_",
  "_62763_",
  "_62798_",
  "_62799_",
  "_62801_",
  "_62802_",
  "_62803_",
  "_62804_",
  "_62805_",
  "_62806_",
  "_62807_",
  "_62808_",
  "_62809_",
  "_62810_",
  "_62811_",
  "_62812_",
  "_62813_",
  "_62814_",
  "_62815_",
  "_62817_",
  "_62818_",
  "_62819_",
  "_62820_",
  "_62821_",
  "_62823_",
  "_62824_",
  "_62825_",
  "_62826_",
  "_62827_",
  "_62828_",
  "_62829_",
  "_62830_",
  "_62831_",
  "_62832_",
  "_62833_",
  "_62834_",
  "_62835_",
  "_62836_",
  "_62837_",
  "_62838_",
  "_62839_",
  "_62840_",
  "_62841_",
  "_62842_",
  "_62843_",
  "_62844_",
  "_62845_",
  "_62846_",
  "_62847_",
  "_62848_",
  "_62849_",
  "_62850_",
  "_62851_",
  "_62852_",
  "_62853_",
  "_62854_",
  "_62855_",
  "_62856_",
  "_62857_",
  "_62858_",
  "_62859_",
  "_62860_",
  "_62861_",
  "_62862_",
  "_62863_",
  "_62864_",
  "_62865_",
  "_62866_",
  "_62867_",
  "_62868_",
  "_62869_",
  "_62870_",
  "_62871_",
  "_62872_",
  "_62873_",
  "_62874_",
  "_62875_",
  "_62876_",
  "_62877_",
  "_62878_",
  "_62879_",
  "_62880_",
  "_62881_",
  "_62882_",
  "_62883_",
  "_62884_",
  "_62885_",
  "_62886_",
  "_62887_",
  "_62888_",
  "_62889_",
  "_62890_",
  "_62891_",
  "_62892_",
  "_62893_",
  "_62894_",
  "_62895_",
  "_62896_",
  "_62897_",
  "_62898_",
  "_62899_",
  "_62900_",
  "_62901_",
  "_62902_",
  "_62903_",
  "_62904_",
  "_62905_",
  "_62906_",
  "_62907_",
  "_62908_",
  "_62909_",
  "_62910_",
  "_62911_",
  "_62912_",
  "_62913_",
  "_62914_",
  "_62915_",
  "_62916_",
  "_62917_",
  "_62918_",
  "_62919_",
  "_62920_",
  "_62921_",
  "_62922_",
  "_62923_",
  "_62924_",
  "_62925_",
  "_62926_",
  "_62927_",
  "_62928_",
  "_62929_",
  "_62930_",
  "_62931_",
  "_62932_",
  "_62933_",
  "_62934_",
  "_62935_",
  "_62936_",
  "_62937_",
  "_62938_",
  "_62939_",
  "_62940_",
  "_62941_",
  "_62942_",
  "_62943_",
  "_62944_",
  "_62945_",
  "_62946_",
  "_62947_",
  "_62948_",
  "_62949_",
  "_62950_",
  "_62951_",
  "_62952_",
  "_62953_",
  "_62954_",
  "_62955_",
  "_62956_",
  "_62957_",
  "_62958_",
  "_62959_",
  "_62960_",
  "_62961_",
  "_62962_",
  "_62963_",
  "_62964_",
  "_62965_",
  "_62966_",
  "_62967_",
  "_62968_",
  "_62969_",
  "_62970_",
  "_62971_",
  "_62972_",
  "_62973_",
  "_62974_",
  "_62975_",
  "_62976_",
  "_62977_",
  "_62978_",
  "_62979_",
  "_62980_",
  "_62981_",
  "_62982_",
  "_62983_",
  "_62984_",
  "_62985_",
  "_62986_",
  "_62987_",
  "_62988_",
  "_62989_",
  "_62990_",
  "_62991_",
  "_62992_",
  "_62993_",
  "_62994_",
  "_62995_",
  "_62996_",
  "_62997_",
  "_62998_",
  "_62999_",
  "_63000_",
  "_63001_",
  "_63002_",
  "_63003_",
  "_63004_",
  "_63005_",
  "_63006_",
  "_63007_",
  "_63008_",
  "_63009_",
  "_63010_",
  "_63011_",
  "_63012_",
  "_63013_",
  "_63014_",
  "_63015_",
  "_63016_",
  "_63017_",
  "_63018_",
  "_63019_",
  "_63020_",
  "_63021_",
  "_63022_",
  "_63023_",
  "_63024_",
  "_63025_",
  "_63026_",
  "_63027_",
  "_63028_",
  "_63029_",
  "_63030_",
  "_63031_",
  "_63032_",
  "_63033_",
  "_63034_",
  "_63035_",
  "_63036_",
  "_63037_",
  "_63038_",
  "_63039_",
  "_63040_",
  "_63041_",
  "_63042_",
  "_63043_",
  "_63044_",
  "_63045_",
  "_63046_",
  "_63047_",
  "_63048_",
  "_63049_",
  "_63050_",
  "_63051_",
  "_63052_",
  "_63053_",
  "_63054_",
  "_63055_",
  "_63056_",
  "_63057_",
  "_63058_",
  "_63059_",
  "_63060_",
  "_63061_",
  "_63062_",
  "_63063_",
  "_63064_",
  "_63065_",
  "_63066_",
  "_63067_",
  "_63068_",
  "_63069_",
  "_63070_",
  "_63071_",
  "_63072_",
  "_63073_",
  "_63074_",
  "_63075_",
  "_63076_",
  "_63077_",
  "_63078_",
  "_63079_",
  "_63080_",
  "_63081_",
  "_63082_",
  "_63083_",
  "_63084_",
  "_63085_",
  "_63086_",
  "_63087_",
  "_63088_",
  "_63089_",
  "_63090_",
  "_63091_",
  "_63092_",
  "_63093_",
  "_63094_",
  "_63095_",
  "_63096_",
  "_63097_",
  "_63098_",
  "_63099_",
  "_63100_",
  "_63101_",
  "_63102_",
  "_63103_",
  "_63104_",
  "_63105_",
  "_63106_",
  "_63107_",
  "_63108_",
  "_63109_",
  "_63110_",
  "_63111_",
  "_63112_",
  "_63113_",
  "_63114_",
  "_63115_",
  "_63116_",
  "_63117_",
  "_63118_",
  "_63119_",
  "_63120_",
  "_63121_",
  "_63122_",
  "_63123_",
  "_63124_",
  "_63125_",
  "_63126_",
  "_63127_",
  "_63128_",
  "_63129_",
  "_63130_",
  "_63131_",
  "_63132_",
  "_63133_",
  "_63134_",
  "_63135_",
  "_63136_",
  "_63138_",
  "_63139_",
  "_63140_",
  "_63141_",
  "_63142_",
  "_63143_",
  "_63144_",
  "_63145_",
  "_63146_",
  "_63147_",
  "_63148_",
  "_63149_",
  "_63150_",
  "_63151_",
  "_63152_",
  "_63153_",
  "_63154_",
  "_63155_",
  "_63156_",
  "_63157_",
  "_63158_",
  "_63159_",
  "_63161_",
  "_63162_",
  "_63163_",
  "_63164_",
  "_63165_",
  "_63166_",
  "_63167_",
  "_63168_",
  "_63169_",
  "_63170_",
  "_63171_",
  "_63172_",
  "_63173_",
  "_63174_",
  "_63175_",
  "_63176_",
  "_63177_",
  "_63178_",
  "_63179_",
  "_63180_",
  "_63181_",
  "_63182_",
  "_63183_",
  "_63184_",
  "_63185_",
  "_63186_",
  "_63187_",
  "_63188_",
  "_63189_",
  "_63190_",
  "_63191_",
  "_63192_",
  "_63193_",
  "_63194_",
  "_63195_",
  "_63196_",
  "_63197_",
  "_63198_",
  "_63199_",
  "_63200_",
  "_63201_",
  "_63202_",
  "_63203_",
  "_63204_",
  "_63205_",
  "_63206_",
  "_63207_",
  "_63208_",
  "_63209_",
  "_63210_",
  "_63211_",
  "_63212_",
  "_63213_",
  "_63214_",
  "_63215_",
  "_63216_",
  "_63217_",
  "_63218_",
  "_63219_",
  "_63220_",
  "_63221_",
  "_63222_",
  "_63223_",
  "_63224_",
  "_63225_",
  "_63226_",
  "_63227_",
  "_63228_",
  "_63229_",
  "_63230_",
  "_63231_",
  "_63232_",
  "_63233_",
  "_63234_",
  "_63235_",
  "_63236_",
  "_63237_",
  "_63238_",
  "rebuffer1429",
  "rebuffer4435",
  "rebuffer5100",
  "rebuffer5168",
  "rebuffer5556",
  "rebuffer6248",
  "rebuffer6811",
  "rebuffer6812",
  "rebuffer6870",
  "rebuffer6871",
  "rebuffer6878",
  "rebuffer7690",
  "rebuffer8389",
  "rebuffer8393",
  "rebuffer10297",
  "rebuffer10499",
  "rebuffer10500",
  "rebuffer10502",
  "rebuffer10513",
  "rebuffer10514",
  "rebuffer10561",
  "rebuffer10563",
  "rebuffer12298",
]
reason = "gates of the old counter and acknowledgement logic that drive nothing after the patch"

# Faults of the counter clear that the bench must catch
[[fault]]
patch = "tests/faults/clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_loses_events.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_counts_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ctrl_clear_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_write_refused.patch"
fails = "bench"
