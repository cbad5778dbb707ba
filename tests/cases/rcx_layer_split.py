# Wire capacitance of a routed database by layer

# Run with openroad -python, with RCX_DATABASE, RCX_RULES and RCX_OUT set.
# Ground capacitance goes to the layer of its resistor segment, and coupling capacitance to
# the layer of each end, so a layer's coupling counts each of its couplings from both nets.

import os
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["RCX_DATABASE"])
print(f"case: read {os.environ['RCX_DATABASE']}", flush=True)

# extract with the rules file
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {os.environ['RCX_RULES']}")
print(f"case: extracted with {os.environ['RCX_RULES']}", flush=True)

# find the layer of each capacitance node
block = design.getBlock()
layers = {}
ground = {}
shape = odb.dbShape()
for net in block.getNets():
    wire = net.getWire()
    for segment in net.getRSegs():
        layer = "other"
        if wire is not None and segment.getShapeId() > 0:
            wire.getShape(segment.getShapeId(), shape)
            layer = "via" if shape.isVia() else shape.getTechLayer().getName()
        layers[segment.getTargetCapNode().getId()] = layer
        ground[layer] = ground.get(layer, 0.0) + segment.getCapacitance(0, 0.0)

# add each coupling to the layers of both ends
coupling = {}
for couple in block.getCCSegs():
    for node in (couple.getSourceCapNode(), couple.getTargetCapNode()):
        layer = layers.get(node.getId(), "other")
        coupling[layer] = coupling.get(layer, 0.0) + couple.getCapacitance(0)

# report each layer in pF
names = sorted(set(ground) | set(coupling), key=lambda name: (len(name), name))
with open(os.environ["RCX_OUT"], "w") as report:
    for name in names + ["all"]:
        if name == "all":
            grounded, coupled = sum(ground.values()), sum(coupling.values())
        else:
            grounded, coupled = ground.get(name, 0.0), coupling.get(name, 0.0)
        line = f"{name:6s} total {(grounded + coupled) / 1000:9.3f} grounded {grounded / 1000:9.3f} coupling {coupled / 1000:9.3f}"
        print(f"case: {line}", flush=True)
        report.write(line + "\n")
