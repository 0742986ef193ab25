# version 1.4.1: version 1.4's final layout changed in metal and vias alone, against the revision's
# RTL and bench (the tree's with the patches in eco/status_bits/ applied to a copy)
include = "signoff/swa.common.toml"
design = "build/swa/status_bits/src/design.json"

[files]
synth = "build/swa/status_bits/synth/swa.v"
def = "build/swa/status_bits/final/swa.def"
gds = "build/swa/status_bits/final/swa.gds"

# Each listed layer is compared with version 1.4's final layout, so every layer that carries wires or
# vias is listed and only the nets that the change list touches may differ on them: the new nets
# (eco_*), the signal nets and the clock leaf that the spares and moved pins joined, and the tie nets
# that lost pins. The names are as the check prints them.
[frozen]
start = "build/swa/final/swa.def"
keep = ["base_layers", "pins", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "eco_*",
  "net13414", "net14482", "net16379", "net17347", "net24205", "u_regs._0212_", "u_regs._0213_",
  "u_regs._0217_", "u_regs._0753_", "u_regs._1286_", "u_regs.overflow[0]", "u_regs.overflow[1]",
  "u_regs.overflow[2]", "u_regs.overflow[3]", "u_regs.overflow[4]", "u_regs.overflow[5]",
  "u_regs.overflow[6]", "u_regs.overflow[7]", "u_regs.underflow[0]", "u_regs.underflow[1]",
  "u_regs.underflow[2]", "u_regs.underflow[3]", "u_regs.underflow[4]", "u_regs.underflow[5]",
  "u_regs.underflow[6]", "u_regs.underflow[7]", "net561", "clknet_leaf_9__2508_",
  "spare_31_lo", "spare_40_hi", "spare_40_lo", "spare_41_lo", "spare_43_hi", "spare_43_lo",
  "spare_44_hi", "spare_44_lo", "spare_46_hi", "spare_46_lo", "spare_47_lo", "spare_52_hi",
  "spare_52_lo",
]
reason = "metal revision 1.4.1 from spare cells: only the nets that the change list touches are routed again"
