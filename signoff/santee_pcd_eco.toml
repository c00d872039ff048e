include = ["signoff/santee_pcd.common.toml", "signoff/santee_pcd_a.sources.toml"]
name = "santee_pcd-eco"

# The trial change splices spare cells into revision A with metal alone and
# keeps the function, so the final netlist is still compared with the
# netlist synthesized from the frozen RTL.
[files]
synth = "build/synth/santee_pcd.v"
def = "build/eco-trial/santee_pcd.final.def"
gds = "build/eco-trial/santee_pcd.gds"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after placement, so the netlist is compared in functional mode with the shift enable low"

# frozen base layers
# Every cell, filler and tap stays where revision A placed it, and so do the
# pins and the outline. Wires, vias and metal fill may change. The spare
# flop joins the clock tree, which is not kept, so nothing needs an
# exception.
[frozen]
start = "build/layout-a/santee_pcd.final.def"
keep = ["base_layers", "pins", "outline"]
