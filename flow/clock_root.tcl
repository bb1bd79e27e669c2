# CORE CLOCK ROOT
# The constraints drive core_clk from a buf_4, which lost about 1.1 ns at the slow corner on the
# tree's first net (0.34 pF). A clkbuf_16 next to the pin takes that load alone, and the tree is
# built from its output.
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set root [odb::dbInst_create $block $root_master core_clk_root]
set tree_net [odb::dbNet_create $block core_clk_tree]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    $iterm disconnect
    [$inst findITerm [$mterm getName]] connect $tree_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $tree_net

set box [$port getBBox]
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$core xMax] - [$root_master getWidth], [$box xMin]))}]
set y [expr {max([$core yMin], min([$core yMax] - [$root_master getHeight], [$box yMin]))}]
$root setLocation $x $y
$root setPlacementStatus PLACED
global_connect
puts "clock_root: core_clk_root drives [llength [$tree_net getITerms]] pins"

# CLOCK GATE DRIVE
# Each gate drives the root of its own subtree, up to 260 um away. At x1 a gate took 1.0 ns at the
# slow corner, so every gate is taken to x4 before the tree is built.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "clock_root: $resized clock gates taken to sdlclkp_4"
