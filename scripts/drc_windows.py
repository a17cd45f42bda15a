import argparse
import glob
import statistics

import klayout.db as db

# the sign-off command draws its DRC windows from a grid of 17 by 21 over the die
parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, default=[167.454, 200.34])
parser.add_argument("--grid", nargs=2, type=int, default=[17, 21])
parser.add_argument("--changes", help="an ECO edit summary whose added cells are placed in windows")
parser.add_argument("runs", nargs="+", help="sign-off run folders with drc/window*.gds")
arguments = parser.parse_args()
width, height = arguments.die
columns, rows = arguments.grid


def window_of(x, y):
    return int(x // (width / columns)), int(y // (height / rows))


seen = {}
for run in arguments.runs:
    files = sorted(glob.glob(run + "/drc/window*.gds"))
    if not files:
        raise SystemExit(f"no DRC window in {run}")
    keys = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            # the die outline and the supply mesh span the whole die
            if box.width() > 0.9 * width and box.height() > 0.9 * height:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            raise SystemExit(f"no shape to place {path}")
        keys.add(window_of(statistics.median(xs), statistics.median(ys)))
    print(f"{run}: {len(files)} windows drawn, {len(keys)} distinct")
    for key in keys:
        seen.setdefault(key, set()).add(run)

print(f"windows checked: {len(seen)} of {columns * rows}, never checked: {columns * rows - len(seen)}")
if arguments.changes:
    changed = set()
    with open(arguments.changes) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "added":
                changed.add(window_of(float(words[3]), float(words[4])))
    checked = changed & set(seen)
    print(f"windows holding added cells: {len(changed)}, checked: {len(checked)}, never checked: {len(changed - checked)}")
