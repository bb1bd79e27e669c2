# Written by eco/frozen_table.py from the cells that the ECO's edit stage removed (run R37).
# Release 1.2's signed-off database is the start. The ECO keeps its ports, pins, outline and
# placement, and its clock tree but for the new flops and their own clock buffer.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the holdoff ECO removes the gates of the old fan-in cones of trig_armed and bus_read_data[15:0] of segment_ctrl that drive nothing once the new logic, copied from the patched netlist up to the nets that the database already carries, is in; and adds the 32 holdoff flops, segment_ctrl.cfg_holdoff and segment_ctrl.holdoff_left, with their own clock buffer segment_ctrl.holdoff_clkbuf, a copy of a leaf buffer on a branch net of the core clock tree"
except = [
    "segment_ctrl.*holdoff*",
    "segment_ctrl._22948_",
    "segment_ctrl._22954_",
    "segment_ctrl._22955_",
    "segment_ctrl._22975_",
    "segment_ctrl._22980_",
    "segment_ctrl._22981_",
    "segment_ctrl._22982_",
    "segment_ctrl._22983_",
    "segment_ctrl._22984_",
    "segment_ctrl._22985_",
    "segment_ctrl._22986_",
    "segment_ctrl._22987_",
    "segment_ctrl._22988_",
    "segment_ctrl._22994_",
    "segment_ctrl._23001_",
    "segment_ctrl._23013_",
    "segment_ctrl._23018_",
    "segment_ctrl._23024_",
    "segment_ctrl._23034_",
    "segment_ctrl._23041_",
    "segment_ctrl._23042_",
    "segment_ctrl._23043_",
    "segment_ctrl._23044_",
    "segment_ctrl._23045_",
    "segment_ctrl._23046_",
    "segment_ctrl._23051_",
    "segment_ctrl._23052_",
    "segment_ctrl._23058_",
    "segment_ctrl._23059_",
    "segment_ctrl._23073_",
    "segment_ctrl._23079_",
    "segment_ctrl._23085_",
    "segment_ctrl._23091_",
    "segment_ctrl._23097_",
    "segment_ctrl._23098_",
    "segment_ctrl._23099_",
    "segment_ctrl._23100_",
    "segment_ctrl._23101_",
    "segment_ctrl._23102_",
    "segment_ctrl._23106_",
    "segment_ctrl._23107_",
    "segment_ctrl._23140_",
    "segment_ctrl._23141_",
    "segment_ctrl._23142_",
    "segment_ctrl._23158_",
    "segment_ctrl._23165_",
    "segment_ctrl._23166_",
    "segment_ctrl._23167_",
    "segment_ctrl._23168_",
    "segment_ctrl._23186_",
    "segment_ctrl._23191_",
    "segment_ctrl._23192_",
    "segment_ctrl._23193_",
    "segment_ctrl._23198_",
    "segment_ctrl._23203_",
    "segment_ctrl._23204_",
    "segment_ctrl._23216_",
    "segment_ctrl._23217_",
    "segment_ctrl._23218_",
    "segment_ctrl._23219_",
    "segment_ctrl._23220_",
    "segment_ctrl._23221_",
    "segment_ctrl._23229_",
    "segment_ctrl._23230_",
    "segment_ctrl._23237_",
    "segment_ctrl._23238_",
    "segment_ctrl._23249_",
    "segment_ctrl._23250_",
    "segment_ctrl._23251_",
    "segment_ctrl._23252_",
    "segment_ctrl._23253_",
    "segment_ctrl._23272_",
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
    "segment_ctrl._23325_",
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
    "segment_ctrl._23370_",
    "segment_ctrl._23371_",
    "segment_ctrl._23372_",
    "segment_ctrl._23373_",
    "segment_ctrl._23374_",
    "segment_ctrl._23379_",
    "segment_ctrl._23380_",
    "segment_ctrl._23394_",
    "segment_ctrl._23395_",
    "segment_ctrl._23399_",
    "segment_ctrl._23400_",
    "segment_ctrl._23401_",
    "segment_ctrl._23403_",
    "segment_ctrl._23404_",
    "segment_ctrl._23407_",
    "segment_ctrl._23408_",
    "segment_ctrl._23409_",
    "segment_ctrl._23414_",
    "segment_ctrl._23419_",
    "segment_ctrl._23420_",
    "segment_ctrl._23432_",
    "segment_ctrl._23433_",
    "segment_ctrl._23435_",
    "segment_ctrl._23436_",
    "segment_ctrl._23437_",
    "segment_ctrl._23439_",
    "segment_ctrl._23440_",
    "segment_ctrl._23443_",
    "segment_ctrl._23444_",
    "segment_ctrl._23445_",
    "segment_ctrl._23451_",
    "segment_ctrl._23461_",
    "segment_ctrl._23462_",
    "segment_ctrl._23463_",
    "segment_ctrl._23476_",
    "segment_ctrl._23478_",
    "segment_ctrl._23479_",
    "segment_ctrl._23480_",
    "segment_ctrl._23481_",
    "segment_ctrl._23486_",
    "segment_ctrl._23487_",
    "segment_ctrl._23488_",
    "segment_ctrl._23489_",
    "segment_ctrl._23490_",
    "segment_ctrl._23491_",
    "segment_ctrl._23494_",
    "segment_ctrl._23495_",
    "segment_ctrl._23538_",
    "segment_ctrl._23545_",
    "segment_ctrl._23546_",
    "segment_ctrl._23547_",
    "segment_ctrl._23548_",
    "segment_ctrl._23555_",
    "segment_ctrl._23556_",
    "segment_ctrl._23557_",
    "segment_ctrl._23558_",
    "segment_ctrl._23559_",
    "segment_ctrl._23560_",
    "segment_ctrl._23565_",
    "segment_ctrl._23566_",
    "segment_ctrl._23567_",
    "segment_ctrl._23568_",
    "segment_ctrl._23569_",
    "segment_ctrl._23570_",
    "segment_ctrl._23571_",
    "segment_ctrl._23572_",
    "segment_ctrl._23596_",
    "segment_ctrl._23599_",
    "segment_ctrl._23600_",
    "segment_ctrl._23601_",
    "segment_ctrl._23602_",
    "segment_ctrl._23607_",
    "segment_ctrl._23608_",
    "segment_ctrl._23609_",
    "segment_ctrl._23645_",
    "segment_ctrl._23646_",
    "segment_ctrl._23656_",
    "segment_ctrl._23657_",
    "segment_ctrl._23658_",
    "segment_ctrl._23659_",
    "segment_ctrl._23660_",
    "segment_ctrl._23661_",
    "segment_ctrl._23662_",
    "segment_ctrl._23664_",
    "segment_ctrl._23666_",
    "segment_ctrl._23667_",
    "segment_ctrl._23668_",
    "segment_ctrl._23669_",
    "segment_ctrl._23673_",
    "segment_ctrl._23676_",
    "segment_ctrl._23677_",
    "segment_ctrl._23683_",
    "segment_ctrl._23690_",
    "segment_ctrl._23691_",
    "segment_ctrl._23696_",
    "segment_ctrl._23701_",
    "segment_ctrl._23702_",
    "segment_ctrl._23707_",
    "segment_ctrl._23712_",
    "segment_ctrl._23713_",
    "segment_ctrl._23714_",
    "segment_ctrl._23715_",
    "segment_ctrl._23716_",
    "segment_ctrl._23717_",
    "segment_ctrl._23718_",
    "segment_ctrl._23728_",
    "segment_ctrl._23734_",
    "segment_ctrl._23736_",
    "segment_ctrl._23738_",
    "segment_ctrl._23741_",
    "segment_ctrl._23746_",
    "segment_ctrl._23747_",
    "segment_ctrl._23748_",
    "segment_ctrl._23754_",
    "segment_ctrl._23759_",
    "segment_ctrl._23760_",
    "segment_ctrl._23765_",
    "segment_ctrl._23766_",
    "segment_ctrl._23767_",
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
    "segment_ctrl._23803_",
    "segment_ctrl._23805_",
    "segment_ctrl._23806_",
    "segment_ctrl._23810_",
    "segment_ctrl._23812_",
    "segment_ctrl._23813_",
    "segment_ctrl._23817_",
    "segment_ctrl._23818_",
    "segment_ctrl._23819_",
    "segment_ctrl._23825_",
    "segment_ctrl._23827_",
    "segment_ctrl._23828_",
    "segment_ctrl._23833_",
    "segment_ctrl._23834_",
    "segment_ctrl._23851_",
    "segment_ctrl._23852_",
    "segment_ctrl._23856_",
    "segment_ctrl._23857_",
    "segment_ctrl._23858_",
    "segment_ctrl._23860_",
    "segment_ctrl._23861_",
    "segment_ctrl._23881_",
    "segment_ctrl._23882_",
    "segment_ctrl._23885_",
    "segment_ctrl._23886_",
    "segment_ctrl._23887_",
    "segment_ctrl._23888_",
    "segment_ctrl._23889_",
    "segment_ctrl._23892_",
    "segment_ctrl._23894_",
    "segment_ctrl._23895_",
    "segment_ctrl._23898_",
    "segment_ctrl._23899_",
    "segment_ctrl._23900_",
    "segment_ctrl._23901_",
    "segment_ctrl._23905_",
    "segment_ctrl._23906_",
    "segment_ctrl._23907_",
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
