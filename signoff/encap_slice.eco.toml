# Late change of the slice: the base's routed slice with the late change's cones, under
# the base's limits. It is run from the root of the patched sources (eco/eco.mk, eco-src),
# which hold the late change's RTL, benches and vectors, with layout set to the stage's
# folder (eco/late_change.mk, eco-slice-signoff).
include = "signoff/encap_slice.limits.toml"
name = "encap_slice-eco"
design = "designs/encap_slice.json"

[vars]
layout = "../encap_slice"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# The base revision as signed off. The dead gates of the old cones that the stage
# removed are the change itself, and its new cells (late_change_*) move no base cell.
[frozen]
start = "$layout/base/final.odb"
keep = ["pins", "outline", "clock_tree", "placement"]
# The list is generated: the dead gates of the old cones, as flow/scripts/late_change.tcl
# writes them to reports/late_change_removed.txt (382 cells).
except = [
  "_6375_", "_6377_", "_6378_", "_6380_", "_6381_", "_6382_", "_6383_",
  "_6385_", "_6386_", "_6387_", "_6388_", "_6389_", "_6390_", "_6391_", "_6392_",
  "_6393_", "_6394_", "_6395_", "_6397_", "_6398_", "_6399_", "_6400_", "_6401_",
  "_6402_", "_6403_", "_6405_", "_6406_", "_6408_", "_6409_", "_6410_", "_6411_",
  "_6412_", "_6413_", "_6414_", "_6415_", "_6416_", "_6417_", "_6418_", "_6419_",
  "_6420_", "_6421_", "_6423_", "_6425_", "_6426_", "_6427_", "_6428_", "_6429_",
  "_6430_", "_6431_", "_6432_", "_6433_", "_6434_", "_6435_", "_6436_", "_6437_",
  "_6438_", "_6439_", "_6440_", "_6441_", "_6442_", "_6443_", "_6444_", "_6445_",
  "_6446_", "_6447_", "_6448_", "_6449_", "_6450_", "_6451_", "_6452_", "_6453_",
  "_6454_", "_6455_", "_6456_", "_6457_", "_6458_", "_6459_", "_6460_", "_6461_",
  "_6462_", "_6463_", "_6464_", "_6465_", "_6466_", "_6467_", "_6468_", "_6469_",
  "_6470_", "_6471_", "_6472_", "_6473_", "_6474_", "_6475_", "_6476_", "_6477_",
  "_6478_", "_6479_", "_6480_", "_6481_", "_6482_", "_6483_", "_6484_", "_6485_",
  "_6486_", "_6487_", "_6488_", "_6489_", "_6490_", "_6491_", "_6492_", "_6493_",
  "_6494_", "_6495_", "_6496_", "_6497_", "_6498_", "_6499_", "_6500_", "_6501_",
  "_6502_", "_6503_", "_6504_", "_6505_", "_6506_", "_6507_", "_6508_", "_6509_",
  "_6510_", "_6511_", "_6512_", "_6513_", "_6514_", "_6515_", "_6516_", "_6517_",
  "_6518_", "_6519_", "_6520_", "_6521_", "_6522_", "_6523_", "_6524_", "_6525_",
  "_6526_", "_6527_", "_6528_", "_6529_", "_6530_", "_6531_", "_6532_", "_6533_",
  "_6534_", "_6535_", "_6536_", "_6537_", "_6538_", "_6539_", "_6540_", "_6541_",
  "_6542_", "_6543_", "_6544_", "_6545_", "_6546_", "_6547_", "_6548_", "_6549_",
  "_6550_", "_6551_", "_6552_", "_6553_", "_6554_", "_6555_", "_6556_", "_6557_",
  "_6558_", "_6559_", "_6560_", "_6561_", "_6562_", "_6563_", "_6564_", "_6565_",
  "_6566_", "_6567_", "_6568_", "_6569_", "_6570_", "_6571_", "_6572_", "_6573_",
  "_6574_", "_6575_", "_6576_", "_6577_", "_6578_", "_6579_", "_6580_", "_6581_",
  "_6582_", "_6583_", "_6584_", "_6585_", "_6586_", "_6587_", "_6588_", "_6589_",
  "_6590_", "_6591_", "_6592_", "_6593_", "_6594_", "_6595_", "_6596_", "_6597_",
  "_6598_", "_6599_", "_6600_", "_6601_", "_6602_", "_6603_", "_6604_", "_6605_",
  "_6606_", "_6607_", "_6608_", "_6609_", "_6610_", "_6611_", "_6612_", "_6613_",
  "_6614_", "_6615_", "_6616_", "_6617_", "_6618_", "_6619_", "_6620_", "_6621_",
  "_6622_", "_6623_", "_6624_", "_6625_", "_6626_", "_6627_", "_6628_", "_6629_",
  "_6630_", "_6631_", "_6632_", "_6633_", "_6634_", "_6635_", "_6636_", "_6637_",
  "_6638_", "_6639_", "_6640_", "_6641_", "_6642_", "_6643_", "_6644_", "_6645_",
  "_6646_", "_6647_", "_6648_", "_6649_", "_6650_", "_6651_", "_6652_", "_6653_",
  "_6654_", "_6655_", "_6656_", "_7830_", "_7831_", "_7832_", "_7833_", "_7834_",
  "_7835_", "_7836_", "_7837_", "_7838_", "_7839_", "_7840_", "_7841_", "_7842_",
  "_7843_", "_7844_", "_7845_", "_7846_", "_7847_", "_7848_", "_7849_", "_7850_",
  "_7851_", "_7852_", "_7853_", "_7854_", "_7855_", "_7856_", "_7857_", "_7858_",
  "_7859_", "_7860_", "_7861_", "_7862_", "_7863_", "_7864_", "_7865_", "_7866_",
  "_7867_", "_7868_", "_7869_", "_7870_", "_7871_", "_7872_", "_7873_", "_7874_",
  "_7875_", "_7876_", "_7877_", "_7878_", "_7879_", "_7880_", "_7881_", "_7882_",
  "_7883_", "_7884_", "_7885_", "_7886_", "_7887_", "_7888_", "_7889_", "_7890_",
  "_7891_", "_7892_", "_7893_", "_7894_", "_7895_", "_7896_", "_7897_", "_7898_",
  "_7899_", "_7900_", "_7901_", "_7902_", "_7903_", "_7904_", "_7905_", "_7906_",
  "_7907_", "_7908_", "_7909_", "_7910_", "_7911_", "_7912_", "_7913_", "_7914_",
  "_7915_", "_7916_", "_7917_", "_7918_", "_7919_", "_7920_", "_7921_", "_7922_",
  "_7923_", "_7924_", "_7925_", "_7926_", "_7927_", "_7928_", "_7929_", "_7930_",
  "_7931_", "_7932_", "_7933_", "place2100", "place2107", "u_dictionary_stage.u_length_tie", "wire3465",
]
reason = "the late change replaces the changed registers' fan-in cones: the old cones' gates, dead once the registers take the new cones, are removed"

# Targets of the late change: at most 300 cells moved, and the cells added
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"

[[mode]]
name = "func"
sdc = ["constraints/encap_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encap_slice.shift.sdc"]

# Port budgets of the partition
# The slice's west and east pins sit beside the top's req_ and hdr_ ports, behind one
# port buffer and a few microns of top-level wire. At SS with the 5% derate, the outside
# driver (BUFx2 R into 1 fF) adds 33 ps before this pin and the top's output buffer
# (BUFx4 L into 10 fF) 44 ps after it, so 40 ps are added to the top's input budgets
# and 50 ps to its output budgets.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 10.0

# The north-edge nets run up to 900 um to the top's south strip, with a register
# beside the pin on both sides.
[[timing.port]]
name = ["inst_*", "probe_*", "stat_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAMs, simulated by our own models with plain writes
[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"

# Static drop, fed as the top feeds the slice
# The top's M7 strap pairs cross the slice at x = 10 um and every 20 um after it (VSS
# at 9.53 um, VDD at 10.47 um in the slice's frame), and current enters the slice's M6
# straps only there. The M6 straps lie at the grid's pitch of 2.7 um. The lists below
# are generated by flow/scripts/pdn.tcl from the slice's grid
# (build/encap_slice/reports/power_sources.toml).
[power]
sources.VDD = [
  ["M6", 10.47, 2.105], ["M6", 30.47, 2.105], ["M6", 50.47, 2.105], ["M6", 70.47, 2.105], ["M6", 90.47, 2.105], ["M6", 110.47, 2.105], ["M6", 130.47, 2.105], ["M6", 150.47, 2.105], ["M6", 170.47, 2.105],
  ["M6", 10.47, 4.805], ["M6", 30.47, 4.805], ["M6", 50.47, 4.805], ["M6", 70.47, 4.805], ["M6", 90.47, 4.805], ["M6", 110.47, 4.805], ["M6", 130.47, 4.805], ["M6", 150.47, 4.805], ["M6", 170.47, 4.805],
  ["M6", 10.47, 7.505], ["M6", 30.47, 7.505], ["M6", 50.47, 7.505], ["M6", 70.47, 7.505], ["M6", 90.47, 7.505], ["M6", 110.47, 7.505], ["M6", 130.47, 7.505], ["M6", 150.47, 7.505], ["M6", 170.47, 7.505],
  ["M6", 10.47, 10.205], ["M6", 30.47, 10.205], ["M6", 50.47, 10.205], ["M6", 70.47, 10.205], ["M6", 90.47, 10.205], ["M6", 110.47, 10.205], ["M6", 130.47, 10.205], ["M6", 150.47, 10.205], ["M6", 170.47, 10.205],
  ["M6", 10.47, 12.905], ["M6", 30.47, 12.905], ["M6", 50.47, 12.905], ["M6", 70.47, 12.905], ["M6", 90.47, 12.905], ["M6", 110.47, 12.905], ["M6", 130.47, 12.905], ["M6", 150.47, 12.905], ["M6", 170.47, 12.905],
  ["M6", 10.47, 15.605], ["M6", 30.47, 15.605], ["M6", 50.47, 15.605], ["M6", 70.47, 15.605], ["M6", 90.47, 15.605], ["M6", 110.47, 15.605], ["M6", 130.47, 15.605], ["M6", 150.47, 15.605], ["M6", 170.47, 15.605],
  ["M6", 10.47, 18.305], ["M6", 30.47, 18.305], ["M6", 50.47, 18.305], ["M6", 70.47, 18.305], ["M6", 90.47, 18.305], ["M6", 110.47, 18.305], ["M6", 130.47, 18.305], ["M6", 150.47, 18.305], ["M6", 170.47, 18.305],
  ["M6", 10.47, 21.005], ["M6", 30.47, 21.005], ["M6", 50.47, 21.005], ["M6", 70.47, 21.005], ["M6", 90.47, 21.005], ["M6", 110.47, 21.005], ["M6", 130.47, 21.005], ["M6", 150.47, 21.005], ["M6", 170.47, 21.005],
  ["M6", 10.47, 23.705], ["M6", 30.47, 23.705], ["M6", 50.47, 23.705], ["M6", 70.47, 23.705], ["M6", 90.47, 23.705], ["M6", 110.47, 23.705], ["M6", 130.47, 23.705], ["M6", 150.47, 23.705], ["M6", 170.47, 23.705],
  ["M6", 10.47, 26.405], ["M6", 30.47, 26.405], ["M6", 50.47, 26.405], ["M6", 70.47, 26.405], ["M6", 90.47, 26.405], ["M6", 110.47, 26.405], ["M6", 130.47, 26.405], ["M6", 150.47, 26.405], ["M6", 170.47, 26.405],
  ["M6", 10.47, 29.105], ["M6", 30.47, 29.105], ["M6", 50.47, 29.105], ["M6", 70.47, 29.105], ["M6", 90.47, 29.105], ["M6", 110.47, 29.105], ["M6", 130.47, 29.105], ["M6", 150.47, 29.105], ["M6", 170.47, 29.105],
  ["M6", 10.47, 31.805], ["M6", 30.47, 31.805], ["M6", 50.47, 31.805], ["M6", 70.47, 31.805], ["M6", 90.47, 31.805], ["M6", 110.47, 31.805], ["M6", 130.47, 31.805], ["M6", 150.47, 31.805], ["M6", 170.47, 31.805],
  ["M6", 10.47, 34.505], ["M6", 30.47, 34.505], ["M6", 50.47, 34.505], ["M6", 70.47, 34.505], ["M6", 90.47, 34.505], ["M6", 110.47, 34.505], ["M6", 130.47, 34.505], ["M6", 150.47, 34.505], ["M6", 170.47, 34.505],
  ["M6", 10.47, 37.205], ["M6", 30.47, 37.205], ["M6", 50.47, 37.205], ["M6", 70.47, 37.205], ["M6", 90.47, 37.205], ["M6", 110.47, 37.205], ["M6", 130.47, 37.205], ["M6", 150.47, 37.205], ["M6", 170.47, 37.205],
  ["M6", 10.47, 39.905], ["M6", 30.47, 39.905], ["M6", 50.47, 39.905], ["M6", 70.47, 39.905], ["M6", 90.47, 39.905], ["M6", 110.47, 39.905], ["M6", 130.47, 39.905], ["M6", 150.47, 39.905], ["M6", 170.47, 39.905],
  ["M6", 10.47, 42.605], ["M6", 30.47, 42.605], ["M6", 50.47, 42.605], ["M6", 70.47, 42.605], ["M6", 90.47, 42.605], ["M6", 110.47, 42.605], ["M6", 130.47, 42.605], ["M6", 150.47, 42.605], ["M6", 170.47, 42.605],
  ["M6", 10.47, 45.305], ["M6", 30.47, 45.305], ["M6", 50.47, 45.305], ["M6", 70.47, 45.305], ["M6", 90.47, 45.305], ["M6", 110.47, 45.305], ["M6", 130.47, 45.305], ["M6", 150.47, 45.305], ["M6", 170.47, 45.305],
  ["M6", 10.47, 48.005], ["M6", 30.47, 48.005], ["M6", 50.47, 48.005], ["M6", 70.47, 48.005], ["M6", 90.47, 48.005], ["M6", 110.47, 48.005], ["M6", 130.47, 48.005], ["M6", 150.47, 48.005], ["M6", 170.47, 48.005],
  ["M6", 10.47, 50.705], ["M6", 30.47, 50.705], ["M6", 50.47, 50.705], ["M6", 70.47, 50.705], ["M6", 90.47, 50.705], ["M6", 110.47, 50.705], ["M6", 130.47, 50.705], ["M6", 150.47, 50.705], ["M6", 170.47, 50.705],
  ["M6", 10.47, 53.405], ["M6", 30.47, 53.405], ["M6", 50.47, 53.405], ["M6", 70.47, 53.405], ["M6", 90.47, 53.405], ["M6", 110.47, 53.405], ["M6", 130.47, 53.405], ["M6", 150.47, 53.405], ["M6", 170.47, 53.405],
  ["M6", 10.47, 56.105], ["M6", 30.47, 56.105], ["M6", 50.47, 56.105], ["M6", 70.47, 56.105], ["M6", 90.47, 56.105], ["M6", 110.47, 56.105], ["M6", 130.47, 56.105], ["M6", 150.47, 56.105], ["M6", 170.47, 56.105],
  ["M6", 10.47, 58.805], ["M6", 30.47, 58.805], ["M6", 50.47, 58.805], ["M6", 70.47, 58.805], ["M6", 90.47, 58.805], ["M6", 110.47, 58.805], ["M6", 130.47, 58.805], ["M6", 150.47, 58.805], ["M6", 170.47, 58.805],
  ["M6", 10.47, 61.505], ["M6", 30.47, 61.505], ["M6", 50.47, 61.505], ["M6", 70.47, 61.505], ["M6", 90.47, 61.505], ["M6", 110.47, 61.505], ["M6", 130.47, 61.505], ["M6", 150.47, 61.505], ["M6", 170.47, 61.505],
  ["M6", 10.47, 64.205], ["M6", 30.47, 64.205], ["M6", 50.47, 64.205], ["M6", 70.47, 64.205], ["M6", 90.47, 64.205], ["M6", 110.47, 64.205], ["M6", 130.47, 64.205], ["M6", 150.47, 64.205], ["M6", 170.47, 64.205],
  ["M6", 10.47, 66.905], ["M6", 30.47, 66.905], ["M6", 50.47, 66.905], ["M6", 70.47, 66.905], ["M6", 90.47, 66.905], ["M6", 110.47, 66.905], ["M6", 130.47, 66.905], ["M6", 150.47, 66.905], ["M6", 170.47, 66.905],
  ["M6", 10.47, 69.605], ["M6", 30.47, 69.605], ["M6", 50.47, 69.605], ["M6", 70.47, 69.605], ["M6", 90.47, 69.605], ["M6", 110.47, 69.605], ["M6", 130.47, 69.605], ["M6", 150.47, 69.605], ["M6", 170.47, 69.605],
  ["M6", 10.47, 72.305], ["M6", 30.47, 72.305], ["M6", 50.47, 72.305], ["M6", 70.47, 72.305], ["M6", 90.47, 72.305], ["M6", 110.47, 72.305], ["M6", 130.47, 72.305], ["M6", 150.47, 72.305], ["M6", 170.47, 72.305],
  ["M6", 10.47, 75.005], ["M6", 30.47, 75.005], ["M6", 50.47, 75.005], ["M6", 70.47, 75.005], ["M6", 90.47, 75.005], ["M6", 110.47, 75.005], ["M6", 130.47, 75.005], ["M6", 150.47, 75.005], ["M6", 170.47, 75.005],
  ["M6", 10.47, 77.705], ["M6", 30.47, 77.705], ["M6", 50.47, 77.705], ["M6", 70.47, 77.705], ["M6", 90.47, 77.705], ["M6", 110.47, 77.705], ["M6", 130.47, 77.705], ["M6", 150.47, 77.705], ["M6", 170.47, 77.705],
  ["M6", 10.47, 80.405], ["M6", 30.47, 80.405], ["M6", 50.47, 80.405], ["M6", 70.47, 80.405], ["M6", 90.47, 80.405], ["M6", 110.47, 80.405], ["M6", 130.47, 80.405], ["M6", 150.47, 80.405], ["M6", 170.47, 80.405],
  ["M6", 10.47, 83.105], ["M6", 30.47, 83.105], ["M6", 50.47, 83.105], ["M6", 70.47, 83.105], ["M6", 90.47, 83.105], ["M6", 110.47, 83.105], ["M6", 130.47, 83.105], ["M6", 150.47, 83.105], ["M6", 170.47, 83.105],
  ["M6", 10.47, 85.805], ["M6", 30.47, 85.805], ["M6", 50.47, 85.805], ["M6", 70.47, 85.805], ["M6", 90.47, 85.805], ["M6", 110.47, 85.805], ["M6", 130.47, 85.805], ["M6", 150.47, 85.805], ["M6", 170.47, 85.805],
  ["M6", 10.47, 88.505], ["M6", 30.47, 88.505], ["M6", 50.47, 88.505], ["M6", 70.47, 88.505], ["M6", 90.47, 88.505], ["M6", 110.47, 88.505], ["M6", 130.47, 88.505], ["M6", 150.47, 88.505], ["M6", 170.47, 88.505],
  ["M6", 10.47, 91.205], ["M6", 30.47, 91.205], ["M6", 50.47, 91.205], ["M6", 70.47, 91.205], ["M6", 90.47, 91.205], ["M6", 110.47, 91.205], ["M6", 130.47, 91.205], ["M6", 150.47, 91.205], ["M6", 170.47, 91.205],
  ["M6", 10.47, 93.905], ["M6", 30.47, 93.905], ["M6", 50.47, 93.905], ["M6", 70.47, 93.905], ["M6", 90.47, 93.905], ["M6", 110.47, 93.905], ["M6", 130.47, 93.905], ["M6", 150.47, 93.905], ["M6", 170.47, 93.905],
]
sources.VSS = [
  ["M6", 9.53, 1.593], ["M6", 29.53, 1.593], ["M6", 49.53, 1.593], ["M6", 69.53, 1.593], ["M6", 89.53, 1.593], ["M6", 109.53, 1.593], ["M6", 129.53, 1.593], ["M6", 149.53, 1.593], ["M6", 169.53, 1.593],
  ["M6", 9.53, 4.293], ["M6", 29.53, 4.293], ["M6", 49.53, 4.293], ["M6", 69.53, 4.293], ["M6", 89.53, 4.293], ["M6", 109.53, 4.293], ["M6", 129.53, 4.293], ["M6", 149.53, 4.293], ["M6", 169.53, 4.293],
  ["M6", 9.53, 6.993], ["M6", 29.53, 6.993], ["M6", 49.53, 6.993], ["M6", 69.53, 6.993], ["M6", 89.53, 6.993], ["M6", 109.53, 6.993], ["M6", 129.53, 6.993], ["M6", 149.53, 6.993], ["M6", 169.53, 6.993],
  ["M6", 9.53, 9.693], ["M6", 29.53, 9.693], ["M6", 49.53, 9.693], ["M6", 69.53, 9.693], ["M6", 89.53, 9.693], ["M6", 109.53, 9.693], ["M6", 129.53, 9.693], ["M6", 149.53, 9.693], ["M6", 169.53, 9.693],
  ["M6", 9.53, 12.393], ["M6", 29.53, 12.393], ["M6", 49.53, 12.393], ["M6", 69.53, 12.393], ["M6", 89.53, 12.393], ["M6", 109.53, 12.393], ["M6", 129.53, 12.393], ["M6", 149.53, 12.393], ["M6", 169.53, 12.393],
  ["M6", 9.53, 15.093], ["M6", 29.53, 15.093], ["M6", 49.53, 15.093], ["M6", 69.53, 15.093], ["M6", 89.53, 15.093], ["M6", 109.53, 15.093], ["M6", 129.53, 15.093], ["M6", 149.53, 15.093], ["M6", 169.53, 15.093],
  ["M6", 9.53, 17.793], ["M6", 29.53, 17.793], ["M6", 49.53, 17.793], ["M6", 69.53, 17.793], ["M6", 89.53, 17.793], ["M6", 109.53, 17.793], ["M6", 129.53, 17.793], ["M6", 149.53, 17.793], ["M6", 169.53, 17.793],
  ["M6", 9.53, 20.493], ["M6", 29.53, 20.493], ["M6", 49.53, 20.493], ["M6", 69.53, 20.493], ["M6", 89.53, 20.493], ["M6", 109.53, 20.493], ["M6", 129.53, 20.493], ["M6", 149.53, 20.493], ["M6", 169.53, 20.493],
  ["M6", 9.53, 23.193], ["M6", 29.53, 23.193], ["M6", 49.53, 23.193], ["M6", 69.53, 23.193], ["M6", 89.53, 23.193], ["M6", 109.53, 23.193], ["M6", 129.53, 23.193], ["M6", 149.53, 23.193], ["M6", 169.53, 23.193],
  ["M6", 9.53, 25.893], ["M6", 29.53, 25.893], ["M6", 49.53, 25.893], ["M6", 69.53, 25.893], ["M6", 89.53, 25.893], ["M6", 109.53, 25.893], ["M6", 129.53, 25.893], ["M6", 149.53, 25.893], ["M6", 169.53, 25.893],
  ["M6", 9.53, 28.593], ["M6", 29.53, 28.593], ["M6", 49.53, 28.593], ["M6", 69.53, 28.593], ["M6", 89.53, 28.593], ["M6", 109.53, 28.593], ["M6", 129.53, 28.593], ["M6", 149.53, 28.593], ["M6", 169.53, 28.593],
  ["M6", 9.53, 31.293], ["M6", 29.53, 31.293], ["M6", 49.53, 31.293], ["M6", 69.53, 31.293], ["M6", 89.53, 31.293], ["M6", 109.53, 31.293], ["M6", 129.53, 31.293], ["M6", 149.53, 31.293], ["M6", 169.53, 31.293],
  ["M6", 9.53, 33.993], ["M6", 29.53, 33.993], ["M6", 49.53, 33.993], ["M6", 69.53, 33.993], ["M6", 89.53, 33.993], ["M6", 109.53, 33.993], ["M6", 129.53, 33.993], ["M6", 149.53, 33.993], ["M6", 169.53, 33.993],
  ["M6", 9.53, 36.693], ["M6", 29.53, 36.693], ["M6", 49.53, 36.693], ["M6", 69.53, 36.693], ["M6", 89.53, 36.693], ["M6", 109.53, 36.693], ["M6", 129.53, 36.693], ["M6", 149.53, 36.693], ["M6", 169.53, 36.693],
  ["M6", 9.53, 39.393], ["M6", 29.53, 39.393], ["M6", 49.53, 39.393], ["M6", 69.53, 39.393], ["M6", 89.53, 39.393], ["M6", 109.53, 39.393], ["M6", 129.53, 39.393], ["M6", 149.53, 39.393], ["M6", 169.53, 39.393],
  ["M6", 9.53, 42.093], ["M6", 29.53, 42.093], ["M6", 49.53, 42.093], ["M6", 69.53, 42.093], ["M6", 89.53, 42.093], ["M6", 109.53, 42.093], ["M6", 129.53, 42.093], ["M6", 149.53, 42.093], ["M6", 169.53, 42.093],
  ["M6", 9.53, 44.793], ["M6", 29.53, 44.793], ["M6", 49.53, 44.793], ["M6", 69.53, 44.793], ["M6", 89.53, 44.793], ["M6", 109.53, 44.793], ["M6", 129.53, 44.793], ["M6", 149.53, 44.793], ["M6", 169.53, 44.793],
  ["M6", 9.53, 47.493], ["M6", 29.53, 47.493], ["M6", 49.53, 47.493], ["M6", 69.53, 47.493], ["M6", 89.53, 47.493], ["M6", 109.53, 47.493], ["M6", 129.53, 47.493], ["M6", 149.53, 47.493], ["M6", 169.53, 47.493],
  ["M6", 9.53, 50.193], ["M6", 29.53, 50.193], ["M6", 49.53, 50.193], ["M6", 69.53, 50.193], ["M6", 89.53, 50.193], ["M6", 109.53, 50.193], ["M6", 129.53, 50.193], ["M6", 149.53, 50.193], ["M6", 169.53, 50.193],
  ["M6", 9.53, 52.893], ["M6", 29.53, 52.893], ["M6", 49.53, 52.893], ["M6", 69.53, 52.893], ["M6", 89.53, 52.893], ["M6", 109.53, 52.893], ["M6", 129.53, 52.893], ["M6", 149.53, 52.893], ["M6", 169.53, 52.893],
  ["M6", 9.53, 55.593], ["M6", 29.53, 55.593], ["M6", 49.53, 55.593], ["M6", 69.53, 55.593], ["M6", 89.53, 55.593], ["M6", 109.53, 55.593], ["M6", 129.53, 55.593], ["M6", 149.53, 55.593], ["M6", 169.53, 55.593],
  ["M6", 9.53, 58.293], ["M6", 29.53, 58.293], ["M6", 49.53, 58.293], ["M6", 69.53, 58.293], ["M6", 89.53, 58.293], ["M6", 109.53, 58.293], ["M6", 129.53, 58.293], ["M6", 149.53, 58.293], ["M6", 169.53, 58.293],
  ["M6", 9.53, 60.993], ["M6", 29.53, 60.993], ["M6", 49.53, 60.993], ["M6", 69.53, 60.993], ["M6", 89.53, 60.993], ["M6", 109.53, 60.993], ["M6", 129.53, 60.993], ["M6", 149.53, 60.993], ["M6", 169.53, 60.993],
  ["M6", 9.53, 63.693], ["M6", 29.53, 63.693], ["M6", 49.53, 63.693], ["M6", 69.53, 63.693], ["M6", 89.53, 63.693], ["M6", 109.53, 63.693], ["M6", 129.53, 63.693], ["M6", 149.53, 63.693], ["M6", 169.53, 63.693],
  ["M6", 9.53, 66.393], ["M6", 29.53, 66.393], ["M6", 49.53, 66.393], ["M6", 69.53, 66.393], ["M6", 89.53, 66.393], ["M6", 109.53, 66.393], ["M6", 129.53, 66.393], ["M6", 149.53, 66.393], ["M6", 169.53, 66.393],
  ["M6", 9.53, 69.093], ["M6", 29.53, 69.093], ["M6", 49.53, 69.093], ["M6", 69.53, 69.093], ["M6", 89.53, 69.093], ["M6", 109.53, 69.093], ["M6", 129.53, 69.093], ["M6", 149.53, 69.093], ["M6", 169.53, 69.093],
  ["M6", 9.53, 71.793], ["M6", 29.53, 71.793], ["M6", 49.53, 71.793], ["M6", 69.53, 71.793], ["M6", 89.53, 71.793], ["M6", 109.53, 71.793], ["M6", 129.53, 71.793], ["M6", 149.53, 71.793], ["M6", 169.53, 71.793],
  ["M6", 9.53, 74.493], ["M6", 29.53, 74.493], ["M6", 49.53, 74.493], ["M6", 69.53, 74.493], ["M6", 89.53, 74.493], ["M6", 109.53, 74.493], ["M6", 129.53, 74.493], ["M6", 149.53, 74.493], ["M6", 169.53, 74.493],
  ["M6", 9.53, 77.193], ["M6", 29.53, 77.193], ["M6", 49.53, 77.193], ["M6", 69.53, 77.193], ["M6", 89.53, 77.193], ["M6", 109.53, 77.193], ["M6", 129.53, 77.193], ["M6", 149.53, 77.193], ["M6", 169.53, 77.193],
  ["M6", 9.53, 79.893], ["M6", 29.53, 79.893], ["M6", 49.53, 79.893], ["M6", 69.53, 79.893], ["M6", 89.53, 79.893], ["M6", 109.53, 79.893], ["M6", 129.53, 79.893], ["M6", 149.53, 79.893], ["M6", 169.53, 79.893],
  ["M6", 9.53, 82.593], ["M6", 29.53, 82.593], ["M6", 49.53, 82.593], ["M6", 69.53, 82.593], ["M6", 89.53, 82.593], ["M6", 109.53, 82.593], ["M6", 129.53, 82.593], ["M6", 149.53, 82.593], ["M6", 169.53, 82.593],
  ["M6", 9.53, 85.293], ["M6", 29.53, 85.293], ["M6", 49.53, 85.293], ["M6", 69.53, 85.293], ["M6", 89.53, 85.293], ["M6", 109.53, 85.293], ["M6", 129.53, 85.293], ["M6", 149.53, 85.293], ["M6", 169.53, 85.293],
  ["M6", 9.53, 87.993], ["M6", 29.53, 87.993], ["M6", 49.53, 87.993], ["M6", 69.53, 87.993], ["M6", 89.53, 87.993], ["M6", 109.53, 87.993], ["M6", 129.53, 87.993], ["M6", 149.53, 87.993], ["M6", 169.53, 87.993],
  ["M6", 9.53, 90.693], ["M6", 29.53, 90.693], ["M6", 49.53, 90.693], ["M6", 69.53, 90.693], ["M6", 89.53, 90.693], ["M6", 109.53, 90.693], ["M6", 129.53, 90.693], ["M6", 149.53, 90.693], ["M6", 169.53, 90.693],
  ["M6", 9.53, 93.393], ["M6", 29.53, 93.393], ["M6", 49.53, 93.393], ["M6", 69.53, 93.393], ["M6", 89.53, 93.393], ["M6", 109.53, 93.393], ["M6", 129.53, 93.393], ["M6", 149.53, 93.393], ["M6", 169.53, 93.393],
  ["M6", 9.53, 96.093], ["M6", 29.53, 96.093], ["M6", 49.53, 96.093], ["M6", 69.53, 96.093], ["M6", 89.53, 96.093], ["M6", 109.53, 96.093], ["M6", 129.53, 96.093], ["M6", 149.53, 96.093], ["M6", 169.53, 96.093],
]

# Container 3 exists only for NEXT-C-SID with a 48-bit block and 16 uSIDs, where
# it holds the block and uSID 15 alone, so its bits 63:0 are zero by the format.
[[allow]]
what = "constant_output"
names = [
  "hdr_data[384]", "hdr_data[385]", "hdr_data[386]", "hdr_data[387]", "hdr_data[388]", "hdr_data[389]", "hdr_data[390]", "hdr_data[391]",
  "hdr_data[392]", "hdr_data[393]", "hdr_data[394]", "hdr_data[395]", "hdr_data[396]", "hdr_data[397]", "hdr_data[398]", "hdr_data[399]",
  "hdr_data[400]", "hdr_data[401]", "hdr_data[402]", "hdr_data[403]", "hdr_data[404]", "hdr_data[405]", "hdr_data[406]", "hdr_data[407]",
  "hdr_data[408]", "hdr_data[409]", "hdr_data[410]", "hdr_data[411]", "hdr_data[412]", "hdr_data[413]", "hdr_data[414]", "hdr_data[415]",
  "hdr_data[416]", "hdr_data[417]", "hdr_data[418]", "hdr_data[419]", "hdr_data[420]", "hdr_data[421]", "hdr_data[422]", "hdr_data[423]",
  "hdr_data[424]", "hdr_data[425]", "hdr_data[426]", "hdr_data[427]", "hdr_data[428]", "hdr_data[429]", "hdr_data[430]", "hdr_data[431]",
  "hdr_data[432]", "hdr_data[433]", "hdr_data[434]", "hdr_data[435]", "hdr_data[436]", "hdr_data[437]", "hdr_data[438]", "hdr_data[439]",
  "hdr_data[440]", "hdr_data[441]", "hdr_data[442]", "hdr_data[443]", "hdr_data[444]", "hdr_data[445]", "hdr_data[446]", "hdr_data[447]",
]
reason = "bits 63:0 of container 3 are zero for every list by the container format (interface specification, Containers)"
