import glob
import sys

import klayout.db as db

# A window that two draws share is clipped to the same shapes, so a window is told apart
# by the extent of its shapes on each layer.
seen = set()
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(folder + "/window*.gds"))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}")
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        extents = []
        for layer in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(layer)).bbox()
            extents.append((str(layout.get_info(layer)), str(box)))
        seen.add(tuple(sorted(extents)))
    print(f"{folder}: {len(clips)} windows, {len(seen)} distinct so far")
