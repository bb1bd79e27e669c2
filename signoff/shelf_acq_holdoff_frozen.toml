# Written by eco/frozen_table.py from the cells that the ECO's edit stage removed (run R35).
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
    "segment_ctrl._23043_",
    "segment_ctrl._23044_",
    "segment_ctrl._23046_",
    "segment_ctrl._23099_",
    "segment_ctrl._23100_",
    "segment_ctrl._23101_",
    "segment_ctrl._23102_",
    "segment_ctrl._23106_",
    "segment_ctrl._23107_",
    "segment_ctrl._23167_",
    "segment_ctrl._23168_",
    "segment_ctrl._23217_",
    "segment_ctrl._23218_",
    "segment_ctrl._23219_",
    "segment_ctrl._23220_",
    "segment_ctrl._23221_",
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
    "segment_ctrl._23373_",
    "segment_ctrl._23374_",
    "segment_ctrl._23379_",
    "segment_ctrl._23380_",
    "segment_ctrl._23433_",
    "segment_ctrl._23435_",
    "segment_ctrl._23436_",
    "segment_ctrl._23437_",
    "segment_ctrl._23439_",
    "segment_ctrl._23440_",
    "segment_ctrl._23489_",
    "segment_ctrl._23490_",
    "segment_ctrl._23491_",
    "segment_ctrl._23494_",
    "segment_ctrl._23495_",
    "segment_ctrl._23547_",
    "segment_ctrl._23548_",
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
    "segment_ctrl._23747_",
    "segment_ctrl._23748_",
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
    "segment_ctrl._23852_",
    "segment_ctrl._23856_",
    "segment_ctrl._23857_",
    "segment_ctrl._23858_",
    "segment_ctrl._23860_",
    "segment_ctrl._23861_",
    "segment_ctrl._23914_",
    "segment_ctrl._23918_",
    "segment_ctrl._23919_",
    "segment_ctrl._23920_",
    "segment_ctrl._35904_",
    "segment_ctrl._35905_",
    "segment_ctrl._35906_",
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
