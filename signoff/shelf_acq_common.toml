# The sign-off settings that release 1.2's configuration and the trigger holdoff ECO's share:
# modes, SRAM views and pins, inserted scan, and the clock domain crossings.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_PORTS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's run-time LEF copies, which give every input pin an antenna gate area, so that the
# antenna check sees the gates behind the macros' pins as the router did.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["bank*/macro/addr0*", "bank*/macro/addr1*", "bank*/macro/wmask0*",
        "display*/macro/addr0*", "display*/macro/addr1*", "display*/macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the edge of its own tables, which no cell meets; each pin has its own buf_4 beside it, the flow's run-time view holds every SRAM input to the specification's 0.25 ns and make sram-pins checks that at both corners, while here, since an SDC cannot limit a pin, they are held to the SDC's 1.5 ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve chains by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.stage*"]
reason = "asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["lane*.lane_reset.stage*", "lane*.lane_status.stage*"]
reason = "asserted asynchronously and released through a synchronizer in the lane and in the core's lane status"

[[crossing]]
scheme = "synchroniser"
from = ["lane*.write_gray", "lane*.write_pointer"]
reason = "Gray write pointer into the core over write_sync; synthesis shares its top bit with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["lane*.read_gray"]
reason = "Gray read pointer back into the lane over read_sync"

[[crossing]]
scheme = "synchroniser"
from = ["lane*.overflow_flag"]
reason = "overflow level, held until the synchronized reader-running bit falls or the lane is reset, into the core over overflow_sync"

[[crossing]]
scheme = "synchroniser"
from = ["lane*.running_hold"]
reason = "reader-running level into the lane over running_sync"

[[crossing]]
scheme = "qualified"
from = ["lane*.slot[*].word"]
reason = "entry registers, read through the core's mux only two core cycles or more after write_sync showed their write"
