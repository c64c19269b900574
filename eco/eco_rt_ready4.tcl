# ECO edits: the two wire buffers on rt_ready[4]'s input path to their SLVT twins (top run 31)
#
# Flat timing of top run 31 after its sixth round read rt_ready[4] at -3.0 ps of setup at SS in
# func, into three of u_tile[4]'s rate-queue clock gates (-3.0, -1.2 and -0.9 ps), where the
# hierarchical reading had +11.3 ps; the ECO's port and wire rules, which take inputs under 50 ps
# on that reading, found the port buffer and the port net short enough. The path runs from the
# port buffer input3047 (BUFx4f, SLVT) through two BUFx16f of the regular threshold voltage:
# wire5273 (71.4 ps with the long wire into it) and wire7415 (39.4 ps). Each becomes the BUFx16f
# of the SLVT library, which has the same footprint and pins, so that every wire stays as routed.
# Hold on rt_ready[4] at FF is +40.3 ps (hierarchical) and +59.3 ps (flat). It names top run 31's
# cells and runs at commit a9d11e6, where it is flow/katabatic/eco_rt_ready4.tcl, as round 7:
# make final-top KATABATIC_ECO_EDITS=$(pwd)/flow/katabatic/eco_rt_ready4.tcl KATABATIC_ECO_FIRST=7
set block [ord::get_db_block]
set target [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
if {$target eq "NULL"} {
  error "eco_rt_ready4: no BUFx16f_ASAP7_75t_SL in the libraries"
}
foreach name {wire5273 wire7415} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_rt_ready4: no cell $name"
  }
  set was [[$inst getMaster] getName]
  if {$was ne "BUFx16f_ASAP7_75t_R"} {
    error "eco_rt_ready4: $name is a $was, not the BUFx16f_ASAP7_75t_R of top run 31"
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [lsearch -exact [net_pins $net] input3047/Y] < 0 && [lsearch -glob [net_pins $net] wire5273/Y] < 0} {
    error "eco_rt_ready4: $name is not on rt_ready[4]'s path"
  }
  if {![$inst swapMaster $target]} {
    error "eco_rt_ready4: $name not swapped"
  }
  puts "eco: $name $was to BUFx16f_ASAP7_75t_SL"
}
