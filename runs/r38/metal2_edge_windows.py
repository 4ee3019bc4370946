# r38 fill trial: usage $PYTHON_EXE metal2_edge_windows.py GDS (writes to standard output; excerpts in fill_trial.txt)
import pya, sys
ly = pya.Layout(); ly.read(sys.argv[1]); top = ly.top_cell(); dbu = ly.dbu
def reg(l, d):
    i = ly.find_layer(l, d)
    return pya.Region(top.begin_shapes_rec(i)) if i is not None else pya.Region()
m2 = (reg(10, 0) + reg(10, 22)).merged()
core = pya.Region(pya.Box(int(355/dbu), int(355/dbu), int(2455/dbu), int(2455/dbu)))
for (x, y) in [(0, 0), (0, 400), (400, 0), (0, 1200), (2010, 2010)]:
    w = pya.Region(pya.Box(int(x/dbu), int(y/dbu), int((x+800)/dbu), int((y+800)/dbu)))
    inw = m2 & w
    out_core = (inw - core).area() * dbu * dbu
    core_part = (w & core).area() * dbu * dbu
    print(f"window ({x},{y}): {inw.area()/w.area()*100:.2f}%; outside the core {out_core:.0f} um2 of {640000-core_part:.0f} um2 ({out_core/(640000-core_part)*100:.1f}%), core part {core_part:.0f} um2")
