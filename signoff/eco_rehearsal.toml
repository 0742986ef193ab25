# The included configuration takes its layout from build/swa/$stage/, so this one runs with
# -D stage=eco_rehearsal/final.
include = "signoff/swa.toml"

# Each listed layer is compared with the start, so every layer that carries wires or vias is listed
# and the touched nets alone may change on them. Names are as the check prints them: the ECO's new
# nets, the signal nets and clock leaf that the spares joined, and the tie nets that lost their pins.
[frozen]
start = "build/swa/final/swa.def"
keep = ["base_layers", "pins", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
  "u_state_loop._03356_", "eco_state_loop_inverted", "eco_state_loop_restored", "spare_20_lo",
  "u_ring_node.in_data[3]", "eco_ring_input_inverted", "eco_ring_input_restored", "spare_53_lo",
  "clknet_leaf_112__2509_", "spare_28_lo",
]
reason = "metal-only ECO from spare cells: only the nets that the change list touches are routed again"
