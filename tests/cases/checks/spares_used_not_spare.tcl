# A placed standard cell that is not a spare is added to the list.
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    break
  }
}
puts "case: listing [$inst getName] as used"
dict set used [$inst getName] [list [[$inst getMaster] getName] spare_register_u_regs "decode NAND"]
