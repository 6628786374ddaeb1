# written by scripts/eco_frozen.py from build/eco/eco_layout.txt (make eco-layout);
# the 23 new registers of the ECO join the clock tree, and the 653 cells of the
# replaced cones that nothing else read are removed
[frozen]
except = [
  "u_core.u_detector.limit_bin[0]$_DFFE_PN0P_",
  "u_core.u_detector.limit_bin[1]$_DFFE_PN0P_",
  "u_core.u_detector.limit_bin[2]$_DFFE_PN0P_",
  "u_core.u_detector.limit_bin[3]$_DFFE_PN0P_",
  "u_core.u_detector.limit_bin[4]$_DFFE_PN0P_",
  "u_core.u_detector.limit_frac[0]$_DFFE_PN0P_",
  "u_core.u_detector.limit_frac[1]$_DFFE_PN0P_",
  "u_core.u_detector.limit_frac[2]$_DFFE_PN0P_",
  "u_core.u_detector.limit_pk[0]$_DFFE_PN0P_",
  "u_core.u_detector.limit_pk[1]$_DFFE_PN0P_",
  "u_core.u_detector.limit_pk[2]$_DFFE_PN0P_",
  "u_core.u_detector.limit_pk[3]$_DFFE_PN0P_",
  "u_core.u_detector.limit_pk[4]$_DFFE_PN0P_",
  "u_core.u_detector.limit_pk[5]$_DFFE_PN0P_",
  "u_core.u_detector.limit_tuned$_DFFE_PN0P_",
  "u_core.u_detector.limit_valid$_DFFE_PN0P_",
  "u_core.u_detector.limit_width[0]$_DFFE_PN0P_",
  "u_core.u_detector.limit_width[1]$_DFFE_PN0P_",
  "u_core.u_detector.limit_width[2]$_DFFE_PN0P_",
  "u_core.u_detector.limit_width[3]$_DFFE_PN0P_",
  "u_core.u_detector.limit_width[4]$_DFFE_PN0P_",
  "u_core.u_detector.run_limit$_DFFE_PN0P_",
  "u_core.u_detector.run_limit_tuned$_DFFE_PN0P_",
  "_32206_",
  "_32221_",
  "_32232_",
  "_32235_",
  "_32236_",
  "_32237_",
  "_32238_",
  "_32239_",
  "_32242_",
  "_32243_",
  "_32244_",
  "_32245_",
  "_32246_",
  "_32247_",
  "_32250_",
  "_32251_",
  "_32252_",
  "_32253_",
  "_32255_",
  "_32256_",
  "_32258_",
  "_32259_",
  "_32260_",
  "_32261_",
  "_32262_",
  "_32264_",
  "_32266_",
  "_32267_",
  "_32268_",
  "_32269_",
  "_32270_",
  "_32271_",
  "_32272_",
  "_32273_",
  "_32274_",
  "_32275_",
  "_32276_",
  "_32277_",
  "_32278_",
  "_32281_",
  "_32282_",
  "_32283_",
  "_32284_",
  "_32285_",
  "_32287_",
  "_32288_",
  "_32289_",
  "_32291_",
  "_32292_",
  "_32293_",
  "_32294_",
  "_32295_",
  "_32296_",
  "_32297_",
  "_32298_",
  "_32299_",
  "_32300_",
  "_32301_",
  "_32302_",
  "_32304_",
  "_32305_",
  "_32306_",
  "_32307_",
  "_32308_",
  "_32309_",
  "_32310_",
  "_32311_",
  "_32312_",
  "_32313_",
  "_32314_",
  "_32315_",
  "_32316_",
  "_32317_",
  "_32318_",
  "_32319_",
  "_32320_",
  "_32321_",
  "_32322_",
  "_32324_",
  "_34990_",
  "_35001_",
  "_35002_",
  "_35003_",
  "_35006_",
  "_35007_",
  "_35008_",
  "_35009_",
  "_35010_",
  "_35011_",
  "_35082_",
  "_35083_",
  "_35084_",
  "_35085_",
  "_35086_",
  "_35087_",
  "_35088_",
  "_35089_",
  "_35090_",
  "_35091_",
  "_35117_",
  "_35118_",
  "_35119_",
  "_35120_",
  "_35122_",
  "_35123_",
  "_35124_",
  "_35125_",
  "_35127_",
  "_35128_",
  "_35129_",
  "_35130_",
  "_35131_",
  "_35132_",
  "_35133_",
  "_35134_",
  "_35137_",
  "_35138_",
  "_35139_",
  "_35140_",
  "_35141_",
  "_35142_",
  "_35143_",
  "_35144_",
  "_35145_",
  "_35146_",
  "_35148_",
  "_35149_",
  "_35150_",
  "_35151_",
  "_35152_",
  "_35153_",
  "_35154_",
  "_35155_",
  "_35156_",
  "_35157_",
  "_35158_",
  "_35159_",
  "_50380_",
  "_50381_",
  "_50384_",
  "_50385_",
  "_50386_",
  "_50387_",
  "_50388_",
  "_50389_",
  "_50390_",
  "_50391_",
  "_50392_",
  "_50393_",
  "_50394_",
  "_50395_",
  "_50396_",
  "_50397_",
  "_50398_",
  "_50399_",
  "_50400_",
  "_50401_",
  "_50402_",
  "_50403_",
  "_50404_",
  "_50405_",
  "_50406_",
  "_50407_",
  "_50408_",
  "_50409_",
  "_50410_",
  "_50411_",
  "_50412_",
  "_50413_",
  "_50414_",
  "_50415_",
  "_50416_",
  "_50417_",
  "_50418_",
  "_50419_",
  "_50420_",
  "_50421_",
  "_50422_",
  "_50423_",
  "_50424_",
  "_50425_",
  "_50426_",
  "_50427_",
  "_50428_",
  "_50429_",
  "_50430_",
  "_50431_",
  "_50432_",
  "_50433_",
  "_50434_",
  "_50435_",
  "_50436_",
  "_50437_",
  "_50438_",
  "_50439_",
  "_50440_",
  "_50441_",
  "_50442_",
  "_50443_",
  "_50444_",
  "_50445_",
  "_50446_",
  "_50447_",
  "_50448_",
  "_50449_",
  "_50450_",
  "_50451_",
  "_50452_",
  "_50453_",
  "_50454_",
  "_50455_",
  "_50456_",
  "_50457_",
  "_50458_",
  "_50459_",
  "_50460_",
  "_50461_",
  "_50462_",
  "_50463_",
  "_50464_",
  "_50465_",
  "_50466_",
  "_50467_",
  "_50468_",
  "_50469_",
  "_50470_",
  "_50472_",
  "_50473_",
  "_50474_",
  "_50475_",
  "_50477_",
  "_50478_",
  "_50479_",
  "_50480_",
  "_50481_",
  "_50482_",
  "_50483_",
  "_50485_",
  "_50486_",
  "_50487_",
  "_50488_",
  "_50489_",
  "_50490_",
  "_50491_",
  "_50492_",
  "_50493_",
  "_50494_",
  "_50495_",
  "_50496_",
  "_50497_",
  "_50498_",
  "_50499_",
  "_50500_",
  "_50501_",
  "_50502_",
  "_50503_",
  "_50504_",
  "_50505_",
  "_50506_",
  "_50507_",
  "_50508_",
  "_50509_",
  "_50510_",
  "_50511_",
  "_50512_",
  "_50513_",
  "_50514_",
  "_50515_",
  "_50516_",
  "_50517_",
  "_50518_",
  "_50519_",
  "_50520_",
  "_50521_",
  "_50522_",
  "_50523_",
  "_50524_",
  "_50525_",
  "_50526_",
  "_50527_",
  "_50528_",
  "_50529_",
  "_50530_",
  "_50531_",
  "_50533_",
  "_50534_",
  "_50535_",
  "_50536_",
  "_50537_",
  "_50538_",
  "_50539_",
  "_50540_",
  "_50541_",
  "_50542_",
  "_50543_",
  "_50544_",
  "_50545_",
  "_50546_",
  "_50547_",
  "_50548_",
  "_50549_",
  "_50551_",
  "_50552_",
  "_50553_",
  "_50554_",
  "_50555_",
  "_50556_",
  "_50557_",
  "_50558_",
  "_50559_",
  "_50560_",
  "_50561_",
  "_50562_",
  "_50563_",
  "_50564_",
  "_50565_",
  "_50566_",
  "_50567_",
  "_50568_",
  "_50569_",
  "_50570_",
  "_50571_",
  "_50572_",
  "_50573_",
  "_50574_",
  "_50576_",
  "_50577_",
  "_50578_",
  "_50579_",
  "_50580_",
  "_50581_",
  "_50582_",
  "_50583_",
  "_50584_",
  "_50585_",
  "_50586_",
  "_50587_",
  "_50588_",
  "_50589_",
  "_50590_",
  "_50591_",
  "_50592_",
  "_50593_",
  "_50594_",
  "_50595_",
  "_50596_",
  "_50597_",
  "_50598_",
  "_50599_",
  "_50600_",
  "_50601_",
  "_50602_",
  "_50603_",
  "_50604_",
  "_50605_",
  "_50606_",
  "_50607_",
  "_50608_",
  "_50609_",
  "_50610_",
  "_50611_",
  "_50612_",
  "_50613_",
  "_50614_",
  "_50615_",
  "_50616_",
  "_50617_",
  "_50618_",
  "_50619_",
  "_50621_",
  "_50622_",
  "_50623_",
  "_50624_",
  "_50625_",
  "_50626_",
  "_50627_",
  "_50628_",
  "_50629_",
  "_50630_",
  "_50631_",
  "_50632_",
  "_50633_",
  "_50634_",
  "_50635_",
  "_50636_",
  "_50637_",
  "_50638_",
  "_50639_",
  "_50640_",
  "_50641_",
  "_50642_",
  "_50643_",
  "_50644_",
  "_50645_",
  "_50646_",
  "_50647_",
  "_50648_",
  "_50649_",
  "_50650_",
  "_50651_",
  "_50652_",
  "_50653_",
  "_50654_",
  "_50655_",
  "_50656_",
  "_50657_",
  "_50658_",
  "_50659_",
  "_50660_",
  "_50661_",
  "_50662_",
  "_50663_",
  "_50664_",
  "_50665_",
  "_50666_",
  "_50667_",
  "_50668_",
  "_50669_",
  "_50670_",
  "_50671_",
  "_50672_",
  "_50673_",
  "_50674_",
  "_50676_",
  "_50677_",
  "_50678_",
  "_50679_",
  "_50680_",
  "_50681_",
  "_50682_",
  "_50683_",
  "_50684_",
  "_50685_",
  "_50686_",
  "_50687_",
  "_50688_",
  "_50689_",
  "_50690_",
  "_50691_",
  "_50692_",
  "_50693_",
  "_50694_",
  "_50695_",
  "_50696_",
  "_50697_",
  "_50698_",
  "_50699_",
  "_50700_",
  "_50701_",
  "_50702_",
  "_50703_",
  "_50704_",
  "_50705_",
  "_50706_",
  "_50707_",
  "_50708_",
  "_50709_",
  "_50710_",
  "_50711_",
  "_50712_",
  "_50713_",
  "_50714_",
  "_50715_",
  "_50716_",
  "_50717_",
  "_50718_",
  "_50719_",
  "_50720_",
  "_50721_",
  "_50722_",
  "_50723_",
  "_50724_",
  "_50725_",
  "_50726_",
  "_50727_",
  "_50728_",
  "_50729_",
  "_50730_",
  "_50731_",
  "_50732_",
  "_50733_",
  "_50734_",
  "_50735_",
  "_50736_",
  "_50737_",
  "_50738_",
  "_50739_",
  "_50740_",
  "_50741_",
  "_50742_",
  "_50743_",
  "_50744_",
  "_50745_",
  "_50746_",
  "_50747_",
  "_50748_",
  "_50749_",
  "_50750_",
  "_50751_",
  "_50752_",
  "_50753_",
  "_50754_",
  "_50755_",
  "_50756_",
  "_50757_",
  "_50758_",
  "_50759_",
  "_50760_",
  "_50761_",
  "_50762_",
  "_50763_",
  "_50764_",
  "_50765_",
  "_50766_",
  "_50767_",
  "_50768_",
  "_50769_",
  "_50770_",
  "_50771_",
  "_50772_",
  "_50773_",
  "_50774_",
  "_50775_",
  "_50776_",
  "_50777_",
  "_50778_",
  "_50779_",
  "_50780_",
  "_50781_",
  "_50782_",
  "_50783_",
  "_50784_",
  "_50785_",
  "_50786_",
  "_50787_",
  "_50788_",
  "_50789_",
  "_50790_",
  "_50791_",
  "_50792_",
  "_50793_",
  "_50794_",
  "_50795_",
  "_50796_",
  "_50797_",
  "_50798_",
  "_50799_",
  "_50800_",
  "_50801_",
  "_50802_",
  "_50803_",
  "_50804_",
  "_50805_",
  "_50806_",
  "_50807_",
  "_50808_",
  "_50809_",
  "_50810_",
  "_50811_",
  "_50812_",
  "_50813_",
  "_50814_",
  "_50815_",
  "_50816_",
  "_50817_",
  "_50818_",
  "_50819_",
  "_50820_",
  "_50821_",
  "_50822_",
  "_50823_",
  "_50824_",
  "_50825_",
  "_50826_",
  "_50827_",
  "_50828_",
  "_50829_",
  "_50830_",
  "_50831_",
  "_50832_",
  "_50833_",
  "_50834_",
  "_50835_",
  "_50836_",
  "_50837_",
  "_50838_",
  "_50839_",
  "_50840_",
  "_50841_",
  "_50842_",
  "_50843_",
  "_50844_",
  "_50845_",
  "_50846_",
  "_50847_",
  "_50848_",
  "_56910_",
  "_56911_",
  "_56915_",
  "_56946_",
  "_57117_",
  "_57132_",
  "_57133_",
  "_57153_",
  "_57263_",
  "_57264_",
  "fanout14918",
  "fanout15054",
  "fanout21911",
  "fanout22004",
  "fanout22037",
  "fanout22063",
  "fanout22108",
  "fanout22395",
  "rebuffer10738",
  "rebuffer10751",
  "rebuffer11139",
  "rebuffer11140",
  "rebuffer13698",
  "rebuffer13811",
  "rebuffer13812",
  "rebuffer16687",
  "rebuffer16937",
  "rebuffer16940",
  "rebuffer17044",
  "rebuffer17109",
  "rebuffer18322",
  "rebuffer18323",
  "rebuffer18517",
  "rebuffer20646",
  "rebuffer20647",
  "rebuffer20653",
  "rebuffer20655",
  "rebuffer20755",
  "rebuffer20777",
  "rebuffer20778",
  "rebuffer20779",
  "rebuffer20780",
  "rebuffer20810",
  "rebuffer20823",
  "rebuffer21113",
  "rebuffer21149",
  "rebuffer21186",
  "rebuffer21201",
  "rebuffer21218",
  "rebuffer21226",
  "rebuffer21273",
  "rebuffer21274",
  "rebuffer21277",
  "rebuffer21279",
  "rebuffer21461",
  "rebuffer21580",
  "u_core.u_filter.product_im[3][17]$_DFF_P__7860",
]
