# written by scripts/eco_frozen.py from build/eco_1_2/eco_layout.txt (make eco12-layout);
# the 24 new registers of the ECO join the clock tree, and the 310 cells of the
# replaced cones that nothing else read are removed
# 71 cells of the earlier change were moved by setup repair
[frozen]
except = [
  "u_core.u_bridge.status_events[2]$_DFF_PN0_",
  "u_core.u_bridge.status_held[86]$_DFF_P_",
  "u_core.u_bridge.transmit_timeout_gathered$_DFF_PN0_",
  "u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$_DFF_P_",
  "u_core.u_keyer.transmit_left[0]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[10]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[11]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[12]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[13]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[14]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[15]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[16]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[17]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[1]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[2]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[3]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[4]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[5]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[6]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[7]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[8]$_DFFE_PP_",
  "u_core.u_keyer.transmit_left[9]$_DFFE_PP_",
  "u_core.u_keyer.transmit_timeout_pulse$_DFF_PN0_",
  "u_core.u_ring.sticky[4]$_DFF_PN0_",
  "_29500_",
  "_29536_",
  "_29537_",
  "_29542_",
  "_29543_",
  "_29544_",
  "_29545_",
  "_29546_",
  "_29547_",
  "_29548_",
  "_29549_",
  "_29550_",
  "_29551_",
  "_29552_",
  "_29553_",
  "_29554_",
  "_29555_",
  "_29556_",
  "_29557_",
  "_29743_",
  "_29744_",
  "_31306_",
  "_31307_",
  "_31308_",
  "_31309_",
  "_31310_",
  "_31311_",
  "_31312_",
  "_31313_",
  "_31314_",
  "_31315_",
  "_31316_",
  "_31317_",
  "_31318_",
  "_34319_",
  "_34320_",
  "_34321_",
  "_34322_",
  "_34323_",
  "_34324_",
  "_34325_",
  "_34326_",
  "_34327_",
  "_34328_",
  "_34329_",
  "_34330_",
  "_34331_",
  "_34332_",
  "_34333_",
  "_34334_",
  "_34335_",
  "_34336_",
  "_34337_",
  "_34338_",
  "_34339_",
  "_34340_",
  "_34341_",
  "_34343_",
  "_34344_",
  "_34345_",
  "_34346_",
  "_34347_",
  "_34348_",
  "_53865_",
  "_54826_",
  "_54827_",
  "_54828_",
  "_54829_",
  "_54830_",
  "_54831_",
  "_54832_",
  "_54833_",
  "_54834_",
  "_54835_",
  "_54836_",
  "_54837_",
  "_54838_",
  "_54839_",
  "_54841_",
  "_54842_",
  "_54843_",
  "_54844_",
  "_54848_",
  "_54849_",
  "_54850_",
  "_54851_",
  "_54852_",
  "_54853_",
  "_54854_",
  "_54855_",
  "_54856_",
  "_54857_",
  "_54858_",
  "_54859_",
  "_54860_",
  "_54861_",
  "_56510_",
  "_56512_",
  "_56513_",
  "_56514_",
  "_56515_",
  "_56516_",
  "_56517_",
  "_56519_",
  "_56520_",
  "_56521_",
  "_56522_",
  "_56523_",
  "_56524_",
  "_56525_",
  "_56526_",
  "_56527_",
  "_56528_",
  "_56529_",
  "_56530_",
  "_56531_",
  "_56532_",
  "_56533_",
  "_56534_",
  "_56535_",
  "_56536_",
  "_56537_",
  "_56538_",
  "_56539_",
  "_56541_",
  "_56542_",
  "_56543_",
  "_56544_",
  "_56545_",
  "_56546_",
  "_56547_",
  "_56548_",
  "_56549_",
  "_56550_",
  "_56551_",
  "_56552_",
  "_56554_",
  "_56555_",
  "_56556_",
  "_56557_",
  "_56558_",
  "_56559_",
  "_56560_",
  "_56561_",
  "_56562_",
  "_56563_",
  "_56564_",
  "_56565_",
  "_56566_",
  "_56567_",
  "_56568_",
  "_56569_",
  "_56570_",
  "_56571_",
  "_56572_",
  "_56573_",
  "_56574_",
  "_56575_",
  "_56576_",
  "_56577_",
  "_56578_",
  "_56579_",
  "_56580_",
  "_56581_",
  "_56582_",
  "_56583_",
  "_56584_",
  "_56586_",
  "_56587_",
  "_56588_",
  "_56589_",
  "_56590_",
  "_56591_",
  "_56592_",
  "_56593_",
  "_56594_",
  "_56595_",
  "_56596_",
  "_56597_",
  "_56598_",
  "_56599_",
  "_56600_",
  "_56602_",
  "_56603_",
  "_56604_",
  "_56605_",
  "_56606_",
  "_56607_",
  "_56608_",
  "_56609_",
  "_56610_",
  "_56611_",
  "_56612_",
  "_56613_",
  "_56614_",
  "_56615_",
  "_56616_",
  "_56617_",
  "_56618_",
  "_56619_",
  "_56620_",
  "_56621_",
  "_56622_",
  "_56623_",
  "_56624_",
  "_56625_",
  "_56626_",
  "_56627_",
  "_56628_",
  "_56629_",
  "_56630_",
  "_56631_",
  "_56632_",
  "_56633_",
  "_56634_",
  "_56635_",
  "_56636_",
  "_56637_",
  "_56638_",
  "_56639_",
  "_56640_",
  "_56641_",
  "_56642_",
  "_56643_",
  "_56770_",
  "_56771_",
  "_56773_",
  "_56774_",
  "_56775_",
  "_56802_",
  "_56804_",
  "_56805_",
  "_56806_",
  "_56807_",
  "_56821_",
  "_56822_",
  "_56823_",
  "_56824_",
  "_56862_",
  "_56863_",
  "_56864_",
  "_56867_",
  "_56868_",
  "_56869_",
  "_56870_",
  "_56871_",
  "_56872_",
  "_56873_",
  "_56874_",
  "_56875_",
  "_56876_",
  "_56877_",
  "_56878_",
  "_57093_",
  "_57094_",
  "_57096_",
  "_57097_",
  "_57098_",
  "_57099_",
  "_57100_",
  "_57101_",
  "_57102_",
  "_57103_",
  "_57104_",
  "_57105_",
  "_57106_",
  "_57107_",
  "_57108_",
  "_57183_",
  "_57186_",
  "_57187_",
  "_57190_",
  "_57191_",
  "_57192_",
  "_57193_",
  "core_reset_tree_invert",
  "fanout15171",
  "fanout22268",
  "fanout22269",
  "fanout22304",
  "hold20184",
  "hold22582",
  "hold22668",
  "hold22708",
  "hold23026",
  "hold23111",
  "hold23129",
  "rebuffer13314",
  "rebuffer13315",
  "rebuffer13316",
  "rebuffer13425",
  "rebuffer13426",
  "rebuffer13790",
  "rebuffer13843",
  "rebuffer13844",
  "rebuffer13845",
  "rebuffer13846",
  "rebuffer13859",
  "rebuffer13860",
  "rebuffer13861",
  "rebuffer13862",
  "rebuffer13863",
  "rebuffer13864",
  "rebuffer13872",
  "rebuffer13873",
  "rebuffer13891",
  "rebuffer16791",
  "rebuffer16821",
  "rebuffer18085",
  "rebuffer18086",
  "eco_100",
  "eco_101",
  "eco_105",
  "eco_106",
  "eco_117",
  "eco_118",
  "eco_120",
  "eco_121",
  "eco_122",
  "eco_130",
  "eco_133",
  "eco_135",
  "eco_136",
  "eco_141",
  "eco_145",
  "eco_150",
  "eco_167",
  "eco_172",
  "eco_173",
  "eco_176",
  "eco_177",
  "eco_186",
  "eco_189",
  "eco_191",
  "eco_195",
  "eco_196",
  "eco_198",
  "eco_201",
  "eco_202",
  "eco_207",
  "eco_213",
  "eco_219",
  "eco_247",
  "eco_262",
  "eco_366",
  "eco_374",
  "eco_393",
  "eco_395",
  "eco_398",
  "eco_399",
  "eco_420",
  "eco_424",
  "eco_453",
  "eco_460",
  "eco_475",
  "eco_476",
  "eco_479",
  "eco_514",
  "eco_515",
  "eco_547",
  "eco_572",
  "eco_576",
  "eco_594",
  "eco_616",
  "eco_619",
  "eco_638",
  "eco_642",
  "fanout23294",
  "fanout23295",
  "fanout23297",
  "fanout23299",
  "fanout23300",
  "fanout23306",
  "fanout23314",
  "fanout23315",
  "fanout23317",
  "fanout23323",
  "fanout23324",
  "fanout23325",
  "fanout23326",
  "u_core.u_detector.limit_pk[2]$_DFFE_PN0P_",
]
