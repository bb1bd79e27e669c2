# Written by eco/frozen_table.py from the cells that the ECO's edit stage removed (run R30).
# Release 1.2's signed-off database is the start. The ECO keeps its ports, pins, outline and
# placement, and its clock tree but for the new flops on its leaves.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the holdoff ECO removes the gates of the old fan-in cones of trig_armed and bus_read_data[15:0] of segment_ctrl, which drive nothing once their copies from the patched netlist are in, and adds the 32 holdoff flops, segment_ctrl.cfg_holdoff and segment_ctrl.holdoff_left, to the leaves of the core clock tree"
except = [
    "segment_ctrl.*holdoff*",
    "segment_ctrl._22932_",
    "segment_ctrl._22933_",
    "segment_ctrl._22934_",
    "segment_ctrl._22935_",
    "segment_ctrl._22936_",
    "segment_ctrl._22937_",
    "segment_ctrl._22938_",
    "segment_ctrl._22939_",
    "segment_ctrl._22940_",
    "segment_ctrl._22941_",
    "segment_ctrl._22942_",
    "segment_ctrl._22943_",
    "segment_ctrl._22944_",
    "segment_ctrl._22945_",
    "segment_ctrl._22946_",
    "segment_ctrl._22947_",
    "segment_ctrl._22948_",
    "segment_ctrl._22949_",
    "segment_ctrl._22950_",
    "segment_ctrl._22951_",
    "segment_ctrl._22952_",
    "segment_ctrl._22953_",
    "segment_ctrl._22954_",
    "segment_ctrl._22955_",
    "segment_ctrl._22957_",
    "segment_ctrl._22958_",
    "segment_ctrl._22959_",
    "segment_ctrl._22960_",
    "segment_ctrl._22961_",
    "segment_ctrl._22963_",
    "segment_ctrl._22966_",
    "segment_ctrl._22967_",
    "segment_ctrl._22968_",
    "segment_ctrl._22969_",
    "segment_ctrl._22970_",
    "segment_ctrl._22971_",
    "segment_ctrl._22972_",
    "segment_ctrl._22973_",
    "segment_ctrl._22974_",
    "segment_ctrl._22975_",
    "segment_ctrl._22976_",
    "segment_ctrl._22977_",
    "segment_ctrl._22978_",
    "segment_ctrl._22979_",
    "segment_ctrl._22980_",
    "segment_ctrl._22981_",
    "segment_ctrl._22982_",
    "segment_ctrl._22983_",
    "segment_ctrl._22984_",
    "segment_ctrl._22985_",
    "segment_ctrl._22986_",
    "segment_ctrl._22987_",
    "segment_ctrl._22988_",
    "segment_ctrl._22990_",
    "segment_ctrl._22991_",
    "segment_ctrl._22992_",
    "segment_ctrl._22993_",
    "segment_ctrl._22994_",
    "segment_ctrl._22995_",
    "segment_ctrl._22996_",
    "segment_ctrl._22997_",
    "segment_ctrl._22998_",
    "segment_ctrl._23000_",
    "segment_ctrl._23001_",
    "segment_ctrl._23002_",
    "segment_ctrl._23003_",
    "segment_ctrl._23004_",
    "segment_ctrl._23005_",
    "segment_ctrl._23006_",
    "segment_ctrl._23007_",
    "segment_ctrl._23008_",
    "segment_ctrl._23009_",
    "segment_ctrl._23010_",
    "segment_ctrl._23011_",
    "segment_ctrl._23012_",
    "segment_ctrl._23013_",
    "segment_ctrl._23014_",
    "segment_ctrl._23015_",
    "segment_ctrl._23016_",
    "segment_ctrl._23017_",
    "segment_ctrl._23018_",
    "segment_ctrl._23019_",
    "segment_ctrl._23020_",
    "segment_ctrl._23021_",
    "segment_ctrl._23022_",
    "segment_ctrl._23023_",
    "segment_ctrl._23024_",
    "segment_ctrl._23027_",
    "segment_ctrl._23030_",
    "segment_ctrl._23032_",
    "segment_ctrl._23033_",
    "segment_ctrl._23034_",
    "segment_ctrl._23036_",
    "segment_ctrl._23037_",
    "segment_ctrl._23038_",
    "segment_ctrl._23039_",
    "segment_ctrl._23040_",
    "segment_ctrl._23041_",
    "segment_ctrl._23042_",
    "segment_ctrl._23043_",
    "segment_ctrl._23044_",
    "segment_ctrl._23045_",
    "segment_ctrl._23046_",
    "segment_ctrl._23047_",
    "segment_ctrl._23048_",
    "segment_ctrl._23049_",
    "segment_ctrl._23050_",
    "segment_ctrl._23051_",
    "segment_ctrl._23052_",
    "segment_ctrl._23054_",
    "segment_ctrl._23055_",
    "segment_ctrl._23056_",
    "segment_ctrl._23057_",
    "segment_ctrl._23058_",
    "segment_ctrl._23059_",
    "segment_ctrl._23060_",
    "segment_ctrl._23061_",
    "segment_ctrl._23062_",
    "segment_ctrl._23063_",
    "segment_ctrl._23064_",
    "segment_ctrl._23065_",
    "segment_ctrl._23067_",
    "segment_ctrl._23068_",
    "segment_ctrl._23069_",
    "segment_ctrl._23070_",
    "segment_ctrl._23071_",
    "segment_ctrl._23072_",
    "segment_ctrl._23073_",
    "segment_ctrl._23074_",
    "segment_ctrl._23075_",
    "segment_ctrl._23076_",
    "segment_ctrl._23078_",
    "segment_ctrl._23079_",
    "segment_ctrl._23080_",
    "segment_ctrl._23081_",
    "segment_ctrl._23082_",
    "segment_ctrl._23083_",
    "segment_ctrl._23084_",
    "segment_ctrl._23085_",
    "segment_ctrl._23087_",
    "segment_ctrl._23088_",
    "segment_ctrl._23089_",
    "segment_ctrl._23090_",
    "segment_ctrl._23091_",
    "segment_ctrl._23092_",
    "segment_ctrl._23093_",
    "segment_ctrl._23094_",
    "segment_ctrl._23095_",
    "segment_ctrl._23096_",
    "segment_ctrl._23097_",
    "segment_ctrl._23098_",
    "segment_ctrl._23099_",
    "segment_ctrl._23100_",
    "segment_ctrl._23101_",
    "segment_ctrl._23102_",
    "segment_ctrl._23106_",
    "segment_ctrl._23107_",
    "segment_ctrl._23109_",
    "segment_ctrl._23111_",
    "segment_ctrl._23113_",
    "segment_ctrl._23115_",
    "segment_ctrl._23116_",
    "segment_ctrl._23117_",
    "segment_ctrl._23119_",
    "segment_ctrl._23120_",
    "segment_ctrl._23123_",
    "segment_ctrl._23125_",
    "segment_ctrl._23126_",
    "segment_ctrl._23127_",
    "segment_ctrl._23129_",
    "segment_ctrl._23132_",
    "segment_ctrl._23133_",
    "segment_ctrl._23134_",
    "segment_ctrl._23135_",
    "segment_ctrl._23136_",
    "segment_ctrl._23137_",
    "segment_ctrl._23139_",
    "segment_ctrl._23140_",
    "segment_ctrl._23141_",
    "segment_ctrl._23142_",
    "segment_ctrl._23143_",
    "segment_ctrl._23144_",
    "segment_ctrl._23145_",
    "segment_ctrl._23146_",
    "segment_ctrl._23147_",
    "segment_ctrl._23148_",
    "segment_ctrl._23149_",
    "segment_ctrl._23150_",
    "segment_ctrl._23151_",
    "segment_ctrl._23152_",
    "segment_ctrl._23153_",
    "segment_ctrl._23154_",
    "segment_ctrl._23155_",
    "segment_ctrl._23156_",
    "segment_ctrl._23157_",
    "segment_ctrl._23158_",
    "segment_ctrl._23159_",
    "segment_ctrl._23160_",
    "segment_ctrl._23162_",
    "segment_ctrl._23163_",
    "segment_ctrl._23164_",
    "segment_ctrl._23165_",
    "segment_ctrl._23166_",
    "segment_ctrl._23167_",
    "segment_ctrl._23168_",
    "segment_ctrl._23169_",
    "segment_ctrl._23170_",
    "segment_ctrl._23171_",
    "segment_ctrl._23172_",
    "segment_ctrl._23173_",
    "segment_ctrl._23175_",
    "segment_ctrl._23177_",
    "segment_ctrl._23178_",
    "segment_ctrl._23179_",
    "segment_ctrl._23180_",
    "segment_ctrl._23181_",
    "segment_ctrl._23182_",
    "segment_ctrl._23183_",
    "segment_ctrl._23184_",
    "segment_ctrl._23185_",
    "segment_ctrl._23186_",
    "segment_ctrl._23187_",
    "segment_ctrl._23188_",
    "segment_ctrl._23189_",
    "segment_ctrl._23190_",
    "segment_ctrl._23191_",
    "segment_ctrl._23192_",
    "segment_ctrl._23193_",
    "segment_ctrl._23194_",
    "segment_ctrl._23195_",
    "segment_ctrl._23196_",
    "segment_ctrl._23197_",
    "segment_ctrl._23198_",
    "segment_ctrl._23199_",
    "segment_ctrl._23200_",
    "segment_ctrl._23201_",
    "segment_ctrl._23202_",
    "segment_ctrl._23203_",
    "segment_ctrl._23204_",
    "segment_ctrl._23205_",
    "segment_ctrl._23206_",
    "segment_ctrl._23207_",
    "segment_ctrl._23208_",
    "segment_ctrl._23209_",
    "segment_ctrl._23210_",
    "segment_ctrl._23211_",
    "segment_ctrl._23212_",
    "segment_ctrl._23213_",
    "segment_ctrl._23214_",
    "segment_ctrl._23215_",
    "segment_ctrl._23216_",
    "segment_ctrl._23217_",
    "segment_ctrl._23218_",
    "segment_ctrl._23219_",
    "segment_ctrl._23220_",
    "segment_ctrl._23221_",
    "segment_ctrl._23224_",
    "segment_ctrl._23225_",
    "segment_ctrl._23226_",
    "segment_ctrl._23228_",
    "segment_ctrl._23229_",
    "segment_ctrl._23230_",
    "segment_ctrl._23231_",
    "segment_ctrl._23232_",
    "segment_ctrl._23234_",
    "segment_ctrl._23236_",
    "segment_ctrl._23237_",
    "segment_ctrl._23238_",
    "segment_ctrl._23239_",
    "segment_ctrl._23240_",
    "segment_ctrl._23241_",
    "segment_ctrl._23242_",
    "segment_ctrl._23243_",
    "segment_ctrl._23244_",
    "segment_ctrl._23245_",
    "segment_ctrl._23247_",
    "segment_ctrl._23248_",
    "segment_ctrl._23249_",
    "segment_ctrl._23250_",
    "segment_ctrl._23251_",
    "segment_ctrl._23252_",
    "segment_ctrl._23253_",
    "segment_ctrl._23255_",
    "segment_ctrl._23256_",
    "segment_ctrl._23257_",
    "segment_ctrl._23258_",
    "segment_ctrl._23259_",
    "segment_ctrl._23260_",
    "segment_ctrl._23261_",
    "segment_ctrl._23262_",
    "segment_ctrl._23264_",
    "segment_ctrl._23265_",
    "segment_ctrl._23266_",
    "segment_ctrl._23267_",
    "segment_ctrl._23268_",
    "segment_ctrl._23269_",
    "segment_ctrl._23270_",
    "segment_ctrl._23272_",
    "segment_ctrl._23273_",
    "segment_ctrl._23274_",
    "segment_ctrl._23276_",
    "segment_ctrl._23278_",
    "segment_ctrl._23279_",
    "segment_ctrl._23280_",
    "segment_ctrl._23281_",
    "segment_ctrl._23282_",
    "segment_ctrl._23284_",
    "segment_ctrl._23285_",
    "segment_ctrl._23288_",
    "segment_ctrl._23289_",
    "segment_ctrl._23293_",
    "segment_ctrl._23294_",
    "segment_ctrl._23295_",
    "segment_ctrl._23297_",
    "segment_ctrl._23299_",
    "segment_ctrl._23304_",
    "segment_ctrl._23305_",
    "segment_ctrl._23306_",
    "segment_ctrl._23309_",
    "segment_ctrl._23310_",
    "segment_ctrl._23313_",
    "segment_ctrl._23314_",
    "segment_ctrl._23315_",
    "segment_ctrl._23316_",
    "segment_ctrl._23317_",
    "segment_ctrl._23319_",
    "segment_ctrl._23323_",
    "segment_ctrl._23324_",
    "segment_ctrl._23325_",
    "segment_ctrl._23329_",
    "segment_ctrl._23330_",
    "segment_ctrl._23334_",
    "segment_ctrl._23335_",
    "segment_ctrl._23337_",
    "segment_ctrl._23338_",
    "segment_ctrl._23339_",
    "segment_ctrl._23340_",
    "segment_ctrl._23341_",
    "segment_ctrl._23343_",
    "segment_ctrl._23344_",
    "segment_ctrl._23345_",
    "segment_ctrl._23347_",
    "segment_ctrl._23348_",
    "segment_ctrl._23350_",
    "segment_ctrl._23351_",
    "segment_ctrl._23352_",
    "segment_ctrl._23353_",
    "segment_ctrl._23355_",
    "segment_ctrl._23356_",
    "segment_ctrl._23358_",
    "segment_ctrl._23359_",
    "segment_ctrl._23360_",
    "segment_ctrl._23362_",
    "segment_ctrl._23363_",
    "segment_ctrl._23368_",
    "segment_ctrl._23369_",
    "segment_ctrl._23370_",
    "segment_ctrl._23371_",
    "segment_ctrl._23372_",
    "segment_ctrl._23373_",
    "segment_ctrl._23374_",
    "segment_ctrl._23379_",
    "segment_ctrl._23380_",
    "segment_ctrl._23382_",
    "segment_ctrl._23385_",
    "segment_ctrl._23386_",
    "segment_ctrl._23387_",
    "segment_ctrl._23388_",
    "segment_ctrl._23389_",
    "segment_ctrl._23390_",
    "segment_ctrl._23391_",
    "segment_ctrl._23393_",
    "segment_ctrl._23394_",
    "segment_ctrl._23395_",
    "segment_ctrl._23396_",
    "segment_ctrl._23398_",
    "segment_ctrl._23399_",
    "segment_ctrl._23400_",
    "segment_ctrl._23401_",
    "segment_ctrl._23403_",
    "segment_ctrl._23404_",
    "segment_ctrl._23405_",
    "segment_ctrl._23406_",
    "segment_ctrl._23407_",
    "segment_ctrl._23408_",
    "segment_ctrl._23409_",
    "segment_ctrl._23410_",
    "segment_ctrl._23411_",
    "segment_ctrl._23412_",
    "segment_ctrl._23413_",
    "segment_ctrl._23414_",
    "segment_ctrl._23415_",
    "segment_ctrl._23416_",
    "segment_ctrl._23417_",
    "segment_ctrl._23418_",
    "segment_ctrl._23419_",
    "segment_ctrl._23420_",
    "segment_ctrl._23421_",
    "segment_ctrl._23422_",
    "segment_ctrl._23423_",
    "segment_ctrl._23424_",
    "segment_ctrl._23425_",
    "segment_ctrl._23426_",
    "segment_ctrl._23427_",
    "segment_ctrl._23428_",
    "segment_ctrl._23429_",
    "segment_ctrl._23430_",
    "segment_ctrl._23431_",
    "segment_ctrl._23432_",
    "segment_ctrl._23433_",
    "segment_ctrl._23435_",
    "segment_ctrl._23436_",
    "segment_ctrl._23437_",
    "segment_ctrl._23439_",
    "segment_ctrl._23440_",
    "segment_ctrl._23441_",
    "segment_ctrl._23442_",
    "segment_ctrl._23443_",
    "segment_ctrl._23444_",
    "segment_ctrl._23445_",
    "segment_ctrl._23446_",
    "segment_ctrl._23447_",
    "segment_ctrl._23448_",
    "segment_ctrl._23449_",
    "segment_ctrl._23450_",
    "segment_ctrl._23451_",
    "segment_ctrl._23452_",
    "segment_ctrl._23453_",
    "segment_ctrl._23454_",
    "segment_ctrl._23455_",
    "segment_ctrl._23456_",
    "segment_ctrl._23457_",
    "segment_ctrl._23458_",
    "segment_ctrl._23459_",
    "segment_ctrl._23460_",
    "segment_ctrl._23461_",
    "segment_ctrl._23462_",
    "segment_ctrl._23463_",
    "segment_ctrl._23464_",
    "segment_ctrl._23465_",
    "segment_ctrl._23466_",
    "segment_ctrl._23468_",
    "segment_ctrl._23469_",
    "segment_ctrl._23470_",
    "segment_ctrl._23471_",
    "segment_ctrl._23472_",
    "segment_ctrl._23473_",
    "segment_ctrl._23474_",
    "segment_ctrl._23475_",
    "segment_ctrl._23476_",
    "segment_ctrl._23478_",
    "segment_ctrl._23479_",
    "segment_ctrl._23480_",
    "segment_ctrl._23481_",
    "segment_ctrl._23482_",
    "segment_ctrl._23483_",
    "segment_ctrl._23484_",
    "segment_ctrl._23485_",
    "segment_ctrl._23486_",
    "segment_ctrl._23487_",
    "segment_ctrl._23488_",
    "segment_ctrl._23489_",
    "segment_ctrl._23490_",
    "segment_ctrl._23491_",
    "segment_ctrl._23494_",
    "segment_ctrl._23495_",
    "segment_ctrl._23497_",
    "segment_ctrl._23498_",
    "segment_ctrl._23499_",
    "segment_ctrl._23500_",
    "segment_ctrl._23501_",
    "segment_ctrl._23502_",
    "segment_ctrl._23504_",
    "segment_ctrl._23505_",
    "segment_ctrl._23506_",
    "segment_ctrl._23507_",
    "segment_ctrl._23508_",
    "segment_ctrl._23509_",
    "segment_ctrl._23510_",
    "segment_ctrl._23511_",
    "segment_ctrl._23512_",
    "segment_ctrl._23513_",
    "segment_ctrl._23514_",
    "segment_ctrl._23517_",
    "segment_ctrl._23518_",
    "segment_ctrl._23519_",
    "segment_ctrl._23520_",
    "segment_ctrl._23521_",
    "segment_ctrl._23522_",
    "segment_ctrl._23523_",
    "segment_ctrl._23524_",
    "segment_ctrl._23525_",
    "segment_ctrl._23526_",
    "segment_ctrl._23527_",
    "segment_ctrl._23528_",
    "segment_ctrl._23529_",
    "segment_ctrl._23530_",
    "segment_ctrl._23531_",
    "segment_ctrl._23532_",
    "segment_ctrl._23533_",
    "segment_ctrl._23534_",
    "segment_ctrl._23535_",
    "segment_ctrl._23536_",
    "segment_ctrl._23537_",
    "segment_ctrl._23538_",
    "segment_ctrl._23539_",
    "segment_ctrl._23540_",
    "segment_ctrl._23541_",
    "segment_ctrl._23542_",
    "segment_ctrl._23544_",
    "segment_ctrl._23545_",
    "segment_ctrl._23546_",
    "segment_ctrl._23547_",
    "segment_ctrl._23548_",
    "segment_ctrl._23550_",
    "segment_ctrl._23551_",
    "segment_ctrl._23552_",
    "segment_ctrl._23553_",
    "segment_ctrl._23554_",
    "segment_ctrl._23555_",
    "segment_ctrl._23556_",
    "segment_ctrl._23557_",
    "segment_ctrl._23558_",
    "segment_ctrl._23559_",
    "segment_ctrl._23560_",
    "segment_ctrl._23561_",
    "segment_ctrl._23562_",
    "segment_ctrl._23563_",
    "segment_ctrl._23564_",
    "segment_ctrl._23565_",
    "segment_ctrl._23566_",
    "segment_ctrl._23567_",
    "segment_ctrl._23568_",
    "segment_ctrl._23569_",
    "segment_ctrl._23570_",
    "segment_ctrl._23571_",
    "segment_ctrl._23572_",
    "segment_ctrl._23573_",
    "segment_ctrl._23574_",
    "segment_ctrl._23575_",
    "segment_ctrl._23576_",
    "segment_ctrl._23577_",
    "segment_ctrl._23578_",
    "segment_ctrl._23579_",
    "segment_ctrl._23580_",
    "segment_ctrl._23581_",
    "segment_ctrl._23582_",
    "segment_ctrl._23583_",
    "segment_ctrl._23584_",
    "segment_ctrl._23585_",
    "segment_ctrl._23586_",
    "segment_ctrl._23587_",
    "segment_ctrl._23588_",
    "segment_ctrl._23589_",
    "segment_ctrl._23590_",
    "segment_ctrl._23591_",
    "segment_ctrl._23592_",
    "segment_ctrl._23593_",
    "segment_ctrl._23594_",
    "segment_ctrl._23595_",
    "segment_ctrl._23596_",
    "segment_ctrl._23599_",
    "segment_ctrl._23600_",
    "segment_ctrl._23601_",
    "segment_ctrl._23602_",
    "segment_ctrl._23607_",
    "segment_ctrl._23608_",
    "segment_ctrl._23609_",
    "segment_ctrl._23611_",
    "segment_ctrl._23612_",
    "segment_ctrl._23613_",
    "segment_ctrl._23614_",
    "segment_ctrl._23615_",
    "segment_ctrl._23616_",
    "segment_ctrl._23617_",
    "segment_ctrl._23618_",
    "segment_ctrl._23619_",
    "segment_ctrl._23620_",
    "segment_ctrl._23621_",
    "segment_ctrl._23622_",
    "segment_ctrl._23623_",
    "segment_ctrl._23624_",
    "segment_ctrl._23625_",
    "segment_ctrl._23626_",
    "segment_ctrl._23628_",
    "segment_ctrl._23629_",
    "segment_ctrl._23630_",
    "segment_ctrl._23631_",
    "segment_ctrl._23632_",
    "segment_ctrl._23633_",
    "segment_ctrl._23634_",
    "segment_ctrl._23635_",
    "segment_ctrl._23636_",
    "segment_ctrl._23637_",
    "segment_ctrl._23638_",
    "segment_ctrl._23639_",
    "segment_ctrl._23640_",
    "segment_ctrl._23642_",
    "segment_ctrl._23643_",
    "segment_ctrl._23644_",
    "segment_ctrl._23645_",
    "segment_ctrl._23646_",
    "segment_ctrl._23647_",
    "segment_ctrl._23648_",
    "segment_ctrl._23649_",
    "segment_ctrl._23650_",
    "segment_ctrl._23651_",
    "segment_ctrl._23652_",
    "segment_ctrl._23653_",
    "segment_ctrl._23654_",
    "segment_ctrl._23655_",
    "segment_ctrl._23656_",
    "segment_ctrl._23657_",
    "segment_ctrl._23658_",
    "segment_ctrl._23659_",
    "segment_ctrl._23660_",
    "segment_ctrl._23661_",
    "segment_ctrl._23662_",
    "segment_ctrl._23663_",
    "segment_ctrl._23664_",
    "segment_ctrl._23666_",
    "segment_ctrl._23667_",
    "segment_ctrl._23668_",
    "segment_ctrl._23669_",
    "segment_ctrl._23673_",
    "segment_ctrl._23674_",
    "segment_ctrl._23675_",
    "segment_ctrl._23676_",
    "segment_ctrl._23677_",
    "segment_ctrl._23678_",
    "segment_ctrl._23679_",
    "segment_ctrl._23681_",
    "segment_ctrl._23682_",
    "segment_ctrl._23683_",
    "segment_ctrl._23685_",
    "segment_ctrl._23686_",
    "segment_ctrl._23687_",
    "segment_ctrl._23688_",
    "segment_ctrl._23689_",
    "segment_ctrl._23690_",
    "segment_ctrl._23691_",
    "segment_ctrl._23692_",
    "segment_ctrl._23693_",
    "segment_ctrl._23694_",
    "segment_ctrl._23695_",
    "segment_ctrl._23696_",
    "segment_ctrl._23697_",
    "segment_ctrl._23698_",
    "segment_ctrl._23699_",
    "segment_ctrl._23700_",
    "segment_ctrl._23701_",
    "segment_ctrl._23702_",
    "segment_ctrl._23703_",
    "segment_ctrl._23704_",
    "segment_ctrl._23705_",
    "segment_ctrl._23706_",
    "segment_ctrl._23707_",
    "segment_ctrl._23708_",
    "segment_ctrl._23709_",
    "segment_ctrl._23710_",
    "segment_ctrl._23711_",
    "segment_ctrl._23712_",
    "segment_ctrl._23713_",
    "segment_ctrl._23714_",
    "segment_ctrl._23715_",
    "segment_ctrl._23716_",
    "segment_ctrl._23717_",
    "segment_ctrl._23718_",
    "segment_ctrl._23720_",
    "segment_ctrl._23723_",
    "segment_ctrl._23724_",
    "segment_ctrl._23726_",
    "segment_ctrl._23727_",
    "segment_ctrl._23728_",
    "segment_ctrl._23729_",
    "segment_ctrl._23730_",
    "segment_ctrl._23731_",
    "segment_ctrl._23732_",
    "segment_ctrl._23733_",
    "segment_ctrl._23734_",
    "segment_ctrl._23736_",
    "segment_ctrl._23738_",
    "segment_ctrl._23739_",
    "segment_ctrl._23740_",
    "segment_ctrl._23741_",
    "segment_ctrl._23742_",
    "segment_ctrl._23743_",
    "segment_ctrl._23744_",
    "segment_ctrl._23745_",
    "segment_ctrl._23746_",
    "segment_ctrl._23747_",
    "segment_ctrl._23748_",
    "segment_ctrl._23749_",
    "segment_ctrl._23750_",
    "segment_ctrl._23751_",
    "segment_ctrl._23752_",
    "segment_ctrl._23753_",
    "segment_ctrl._23754_",
    "segment_ctrl._23755_",
    "segment_ctrl._23756_",
    "segment_ctrl._23757_",
    "segment_ctrl._23758_",
    "segment_ctrl._23759_",
    "segment_ctrl._23760_",
    "segment_ctrl._23761_",
    "segment_ctrl._23762_",
    "segment_ctrl._23763_",
    "segment_ctrl._23764_",
    "segment_ctrl._23765_",
    "segment_ctrl._23766_",
    "segment_ctrl._23767_",
    "segment_ctrl._23768_",
    "segment_ctrl._23769_",
    "segment_ctrl._23770_",
    "segment_ctrl._23771_",
    "segment_ctrl._23772_",
    "segment_ctrl._23773_",
    "segment_ctrl._23775_",
    "segment_ctrl._23776_",
    "segment_ctrl._23779_",
    "segment_ctrl._23780_",
    "segment_ctrl._23782_",
    "segment_ctrl._23783_",
    "segment_ctrl._23784_",
    "segment_ctrl._23785_",
    "segment_ctrl._23786_",
    "segment_ctrl._23789_",
    "segment_ctrl._23790_",
    "segment_ctrl._23791_",
    "segment_ctrl._23792_",
    "segment_ctrl._23794_",
    "segment_ctrl._23795_",
    "segment_ctrl._23796_",
    "segment_ctrl._23797_",
    "segment_ctrl._23798_",
    "segment_ctrl._23800_",
    "segment_ctrl._23801_",
    "segment_ctrl._23802_",
    "segment_ctrl._23803_",
    "segment_ctrl._23805_",
    "segment_ctrl._23806_",
    "segment_ctrl._23808_",
    "segment_ctrl._23809_",
    "segment_ctrl._23810_",
    "segment_ctrl._23812_",
    "segment_ctrl._23813_",
    "segment_ctrl._23815_",
    "segment_ctrl._23816_",
    "segment_ctrl._23817_",
    "segment_ctrl._23818_",
    "segment_ctrl._23819_",
    "segment_ctrl._23820_",
    "segment_ctrl._23821_",
    "segment_ctrl._23823_",
    "segment_ctrl._23824_",
    "segment_ctrl._23825_",
    "segment_ctrl._23827_",
    "segment_ctrl._23828_",
    "segment_ctrl._23831_",
    "segment_ctrl._23832_",
    "segment_ctrl._23833_",
    "segment_ctrl._23834_",
    "segment_ctrl._23836_",
    "segment_ctrl._23837_",
    "segment_ctrl._23839_",
    "segment_ctrl._23840_",
    "segment_ctrl._23841_",
    "segment_ctrl._23843_",
    "segment_ctrl._23844_",
    "segment_ctrl._23847_",
    "segment_ctrl._23848_",
    "segment_ctrl._23849_",
    "segment_ctrl._23850_",
    "segment_ctrl._23851_",
    "segment_ctrl._23852_",
    "segment_ctrl._23856_",
    "segment_ctrl._23857_",
    "segment_ctrl._23858_",
    "segment_ctrl._23860_",
    "segment_ctrl._23861_",
    "segment_ctrl._23862_",
    "segment_ctrl._23863_",
    "segment_ctrl._23865_",
    "segment_ctrl._23866_",
    "segment_ctrl._23867_",
    "segment_ctrl._23868_",
    "segment_ctrl._23869_",
    "segment_ctrl._23871_",
    "segment_ctrl._23872_",
    "segment_ctrl._23873_",
    "segment_ctrl._23874_",
    "segment_ctrl._23875_",
    "segment_ctrl._23876_",
    "segment_ctrl._23877_",
    "segment_ctrl._23878_",
    "segment_ctrl._23879_",
    "segment_ctrl._23881_",
    "segment_ctrl._23882_",
    "segment_ctrl._23883_",
    "segment_ctrl._23884_",
    "segment_ctrl._23885_",
    "segment_ctrl._23886_",
    "segment_ctrl._23887_",
    "segment_ctrl._23888_",
    "segment_ctrl._23889_",
    "segment_ctrl._23890_",
    "segment_ctrl._23891_",
    "segment_ctrl._23892_",
    "segment_ctrl._23894_",
    "segment_ctrl._23895_",
    "segment_ctrl._23896_",
    "segment_ctrl._23897_",
    "segment_ctrl._23898_",
    "segment_ctrl._23899_",
    "segment_ctrl._23900_",
    "segment_ctrl._23901_",
    "segment_ctrl._23903_",
    "segment_ctrl._23904_",
    "segment_ctrl._23905_",
    "segment_ctrl._23906_",
    "segment_ctrl._23907_",
    "segment_ctrl._23909_",
    "segment_ctrl._23910_",
    "segment_ctrl._23911_",
    "segment_ctrl._23912_",
    "segment_ctrl._23913_",
    "segment_ctrl._23914_",
    "segment_ctrl._23918_",
    "segment_ctrl._23919_",
    "segment_ctrl._23920_",
    "segment_ctrl._35904_",
    "segment_ctrl._35905_",
    "segment_ctrl._35906_",
    "segment_ctrl._35907_",
    "segment_ctrl._35908_",
    "segment_ctrl._35909_",
    "segment_ctrl._35910_",
    "segment_ctrl._35911_",
    "segment_ctrl._35912_",
    "segment_ctrl._35913_",
    "segment_ctrl._35914_",
    "segment_ctrl._35915_",
    "segment_ctrl.max_length19305",
    "segment_ctrl.place11039",
    "segment_ctrl.place11131",
    "segment_ctrl.place11132",
    "segment_ctrl.place11133",
    "segment_ctrl.place11134",
    "segment_ctrl.place11135",
    "segment_ctrl.place11136",
    "segment_ctrl.place11137",
    "segment_ctrl.place11216",
    "segment_ctrl.place11217",
    "segment_ctrl.place11218",
    "segment_ctrl.place11219",
    "segment_ctrl.place11220",
    "segment_ctrl.place11221",
    "segment_ctrl.place11406",
    "segment_ctrl.place11407",
    "segment_ctrl.place11408",
    "segment_ctrl.place11409",
    "segment_ctrl.place11410",
    "segment_ctrl.place11411",
    "segment_ctrl.place11412",
    "segment_ctrl.place11413",
    "segment_ctrl.place11414",
    "segment_ctrl.place11485",
    "segment_ctrl.place11486",
    "segment_ctrl.place11487",
    "segment_ctrl.place12602",
    "segment_ctrl.place12603",
    "segment_ctrl.place12604",
    "segment_ctrl.place12605",
    "segment_ctrl.place14170",
    "segment_ctrl.place14198",
    "segment_ctrl.place14199",
    "segment_ctrl.place14200",
    "segment_ctrl.place14239",
    "segment_ctrl.place14284",
    "segment_ctrl.place14285",
    "segment_ctrl.place14287",
    "segment_ctrl.place14288",
    "segment_ctrl.place14290",
    "segment_ctrl.place14291",
    "segment_ctrl.wire20029",
    "segment_ctrl.wire20030",
    "segment_ctrl.wire20258",
    "segment_ctrl.wire20259",
    "segment_ctrl.wire20260",
    "segment_ctrl.wire20261",
    "segment_ctrl.wire20630",
    "segment_ctrl.wire20631",
]
