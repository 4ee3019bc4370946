# r38 fill trial: usage $PYTHON_EXE ring_area.py GDS (writes to standard output; excerpts in fill_trial.txt)
import pya, sys, re
ly = pya.Layout(); ly.read(sys.argv[1]); top = ly.top_cell(); dbu = ly.dbu
ring = pya.Region(); pat = re.compile(r"^sg13g2_(IOPad|Filler\d|Corner)")
for inst in top.each_inst():
    if pat.match(inst.cell.name): ring.insert(inst.bbox())
ring.merge()
b = top.bbox()
print(f"ring cells {ring.area()*dbu*dbu/1e6:.4f} mm2 of {b.area()*dbu*dbu/1e6:.4f} mm2 ({ring.area()/b.area()*100:.1f}%)")
