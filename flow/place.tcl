# Before legalization

# Supply pins of the buffers and resized cells that timing repair added
global_connect

# A tie cell next to some cells (o21ai_0, and3_1) breaks the kit's npc.2
# rule, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Fence members in name order
# A group lists its cells in the order they joined it, and that order
# differed between two runs from otherwise equal databases, so the
# legalizer placed the cells of the fences differently. Sorted members make
# placement repeat.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set members [lsort [lmap inst [$group getInsts] {$inst getName}]]
  foreach name $members {
    $group removeInst [$block findInst $name]
  }
  foreach name $members {
    $group addInst [$block findInst $name]
  }
}
