import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Draw a small layout whose antenna markers are known in both readings of the kit's deck.")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LAYERS
ACTIVE = (1, 0)
GATE_POLY = (5, 0)
CONTACT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_probe")
layers = {spec: layout.layer(*spec) for spec in (ACTIVE, GATE_POLY, CONTACT, METAL1, VIA1, METAL2)}


def draw(layer, left, bottom, right, top_edge, x, net=None):
    box = db.DBox(x + left, bottom, x + right, top_edge)
    if net is None:
        top.shapes(layers[layer]).insert(box)
    else:
        properties = layout.properties_id([[1, net]])
        top.shapes(layers[layer]).insert(db.DBoxWithProperties(box, properties))


# GATE AND PLATE
# A gate of 0.13 um2 under a Metal1 plate of 64 um2, a ratio of about 490 against the
# limits of 200 without a diode and 20,000 with one. The routed layouts carry their net names
# as property 1 on the wires, and so does each plate here.
def gate_and_plate(x, net):
    draw(ACTIVE, 0.0, 0.0, 0.5, 1.0, x)
    draw(GATE_POLY, 0.185, -0.3, 0.315, 2.0, x)
    draw(GATE_POLY, 0.1, 1.6, 0.4, 1.9, x)
    draw(CONTACT, 0.17, 1.67, 0.33, 1.83, x)
    draw(METAL1, -1.0, 1.5, 7.0, 9.5, x, net)


def diode(x):
    draw(ACTIVE, 10.0, 0.0, 11.0, 1.0, x)
    draw(CONTACT, 10.42, 0.42, 10.58, 0.58, x)


# NETS
# No diode: flagged in both readings.
gate_and_plate(0.0, "probe_bare")

# A diode joined in Metal1: clean in both readings.
gate_and_plate(20.0, "probe_diode_metal1")
diode(20.0)
draw(METAL1, 6.5, 0.2, 10.8, 2.0, 20.0, "probe_diode_metal1")

# A diode joined only through Metal2: the kit's reading credits it, the stricter one flags
# the Metal1 plate.
gate_and_plate(40.0, "probe_diode_metal2")
diode(40.0)
draw(METAL1, 10.2, 0.2, 10.8, 0.8, 40.0)
draw(VIA1, 10.405, 0.405, 10.595, 0.595, 40.0)
draw(VIA1, 6.5, 2.0, 6.69, 2.19, 40.0)
draw(METAL2, 6.4, 1.95, 10.7, 2.25, 40.0, "probe_diode_metal2")
draw(METAL2, 10.3, 0.3, 10.7, 2.25, 40.0, "probe_diode_metal2")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"antenna probe: {arguments.out}")
