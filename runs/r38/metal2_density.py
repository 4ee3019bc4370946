# r38 fill trial: usage $PYTHON_EXE metal2_density.py GDS (writes to standard output; excerpts in fill_trial.txt)
import pya, sys
ly = pya.Layout(); ly.read(sys.argv[1]); top = ly.top_cell()
dbu = ly.dbu
def reg(l, d):
    i = ly.find_layer(l, d)
    return pya.Region(top.begin_shapes_rec(i)) if i is not None else pya.Region()
m2 = (reg(10, 0) + reg(10, 22)).merged()
b = top.bbox()
chip = b.width() * b.height()
print(f"die {b.width()*dbu:.1f} x {b.height()*dbu:.1f} um; Metal2 {m2.area()*dbu*dbu/1e6:.4f} mm2, {m2.area()/chip*100:.3f}%")
fill = reg(10, 22).merged()
print(f"Metal2 fill {fill.area()*dbu*dbu/1e6:.4f} mm2")
W = int(800/dbu); S = int(400/dbu)
worst_hi = (0, None); worst_lo = (1, None)
x = b.left
while x + W <= b.right + S:
    y = b.bottom
    while y + W <= b.top + S:
        w = pya.Box(x, y, min(x + W, b.right), min(y + W, b.top))
        d = (m2 & pya.Region(w)).area() / w.area()
        if d > worst_hi[0]: worst_hi = (d, w)
        if d < worst_lo[0]: worst_lo = (d, w)
        y += S
    x += S
print(f"800 um windows (400 step): max {worst_hi[0]*100:.2f}% at {worst_hi[1]}, min {worst_lo[0]*100:.2f}% at {worst_lo[1]}")
