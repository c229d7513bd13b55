# Frozen table of the MATCHES ECO, written by make matches-frozen from the ECO stage's cell list
[frozen]
start = "build/fvit_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the MATCHES counter to the routed top of release 1.0; only the replaced cones lose cells, and only the new flops and their leaf buffers join the clock tree"
except = [
  # Removed: released gates and buffers of the read data and read response cones, which the patched cones replace
  "_10238_",
  "_10239_",
  "_10240_",
  "_10241_",
  "_10268_",
  "_10270_",
  "_10271_",
  "_10274_",
  "_10275_",
  "_10276_",
  "_10277_",
  "_10281_",
  "_10282_",
  "_10283_",
  "_10285_",
  "_10286_",
  "_10329_",
  "_10330_",
  "_10331_",
  "_10334_",
  "_10335_",
  "_10336_",
  "_10337_",
  "_10338_",
  "_10339_",
  "_10340_",
  "_10341_",
  "_10342_",
  "_10343_",
  "_10344_",
  "_10345_",
  "_10346_",
  "_10347_",
  "_10348_",
  "_10349_",
  "_10350_",
  "_10351_",
  "_10352_",
  "_10353_",
  "_10354_",
  "_10356_",
  "_10357_",
  "_10358_",
  "_10359_",
  "_10360_",
  "_10361_",
  "_10362_",
  "_10373_",
  "_10374_",
  "_10375_",
  "_10376_",
  "_10377_",
  "_10388_",
  "_10390_",
  "_10391_",
  "_10392_",
  "_10393_",
  "_10407_",
  "_10409_",
  "_10410_",
  "_10411_",
  "_10414_",
  "_10416_",
  "_10417_",
  "_10418_",
  "_10424_",
  "_10426_",
  "_10427_",
  "_10428_",
  "_10429_",
  "_10430_",
  "_10431_",
  "_10432_",
  "_10443_",
  "_10444_",
  "_10445_",
  "_10446_",
  "_10448_",
  "_10449_",
  "_10450_",
  "_10451_",
  "_10453_",
  "_10456_",
  "_10457_",
  "_10458_",
  "_10459_",
  "_10460_",
  "_10461_",
  "_10467_",
  "_10468_",
  "_10469_",
  "_10470_",
  "_10471_",
  "_10475_",
  "_10476_",
  "_10477_",
  "_10493_",
  "_10494_",
  "_10495_",
  "_10553_",
  "_10554_",
  "_10555_",
  "_11580_",
  "_11581_",
  "_11582_",
  "_11586_",
  "_11587_",
  "_11591_",
  "_11592_",
  "_11596_",
  "_11597_",
  "_11598_",
  "_11602_",
  "_11603_",
  "_11616_",
  "_11617_",
  "_11620_",
  "_11621_",
  "_11624_",
  "_11625_",
  "_11629_",
  "_11630_",
  "_11636_",
  "_11637_",
  "_11640_",
  "_11641_",
  "_11644_",
  "_11645_",
  "_11688_",
  "_11689_",
  "_11693_",
  "_11694_",
  "load_slew6083",
  "rebuffer4102",
  "rebuffer4177",
  "rebuffer4178",
  "rebuffer4180",
  "rebuffer4198",
  "rebuffer4200",
  "rebuffer4201",
  "rebuffer4246",
  "rebuffer4247",
  "rebuffer4250",
  "rebuffer4289",
  "rebuffer4290",
  "rebuffer4332",
  "rebuffer4333",
  "rebuffer5017",
  "rebuffer5256",
  "remap5144",
  "remap5145",
  "remap5146",
  "remap5147",
  "remap5148",
  "remap5149",
  "remap5151",
  "remap5152",
  "remap5154",
  "remap5155",
  "remap5156",
  "remap5157",
  "remap5158",
  "remap5159",
  "remap5160",
  "remap5161",
  "remap5162",
  "remap5163",
  "remap5164",
  "remap5165",
  "remap5166",
  "remap5167",
  "remap5168",
  # Added flops: the MATCHES count and its registered match pulse, new sinks of the register block's clock branch
  "u_axi_regs.match_count[0]$_DFF_P_",
  "u_axi_regs.match_count[10]$_DFFE_PP_",
  "u_axi_regs.match_count[11]$_DFFE_PP_",
  "u_axi_regs.match_count[12]$_DFFE_PP_",
  "u_axi_regs.match_count[13]$_DFFE_PP_",
  "u_axi_regs.match_count[14]$_DFFE_PP_",
  "u_axi_regs.match_count[15]$_DFFE_PP_",
  "u_axi_regs.match_count[16]$_DFFE_PP_",
  "u_axi_regs.match_count[17]$_DFFE_PP_",
  "u_axi_regs.match_count[18]$_DFFE_PP_",
  "u_axi_regs.match_count[19]$_DFFE_PP_",
  "u_axi_regs.match_count[1]$_DFF_P_",
  "u_axi_regs.match_count[20]$_DFFE_PP_",
  "u_axi_regs.match_count[21]$_DFFE_PP_",
  "u_axi_regs.match_count[22]$_DFFE_PP_",
  "u_axi_regs.match_count[23]$_DFFE_PP_",
  "u_axi_regs.match_count[24]$_DFFE_PP_",
  "u_axi_regs.match_count[25]$_DFFE_PP_",
  "u_axi_regs.match_count[26]$_DFFE_PP_",
  "u_axi_regs.match_count[27]$_DFFE_PP_",
  "u_axi_regs.match_count[28]$_DFFE_PP_",
  "u_axi_regs.match_count[29]$_DFFE_PP_",
  "u_axi_regs.match_count[2]$_DFF_P_",
  "u_axi_regs.match_count[30]$_DFFE_PP_",
  "u_axi_regs.match_count[31]$_DFFE_PP_",
  "u_axi_regs.match_count[3]$_DFF_P_",
  "u_axi_regs.match_count[4]$_DFFE_PP_",
  "u_axi_regs.match_count[5]$_DFFE_PP_",
  "u_axi_regs.match_count[6]$_DFFE_PP_",
  "u_axi_regs.match_count[7]$_DFFE_PP_",
  "u_axi_regs.match_count[8]$_DFFE_PP_",
  "u_axi_regs.match_count[9]$_DFFE_PP_",
  "u_axi_regs.seen_result_matched$_DFF_P_",
  # Added leaf buffers: 33 new sinks on one leaf would exceed the fanout limit of 32
  "clkbuf_leaf_matches_0",
  "clkbuf_leaf_matches_1",
]
