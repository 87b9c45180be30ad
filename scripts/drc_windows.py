#!/usr/bin/env python3
"""DRC windows checked by sign-off runs
Sign-off's drc check runs its deck on a sample of the die's windows, one GDS clip a window
(drc/windowN.gds in the run's folder), and each --seed draws another sample. A clip holds the
window's shapes and those of the cells that reach into it, so two runs that drew the same window
wrote the same shapes. This reads the clips of every run folder given and tells windows apart by
their shapes: the count and box of each layer's shapes, leaving out the boundary layer that spans
the whole die. It prints how many clips each run wrote and how many different windows all runs
together checked, out of the number of windows given (the die's, as sign-off's note states it).
Usage: drc_windows.py WINDOWS SIGNOFF_DIR [SIGNOFF_DIR ...]
Needs the klayout module ($PYTHON_EXE). Exits 1 if a folder has no clips, a clip cannot be read or
is empty, or a run's own clips are not all different.
"""
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


def signature(clip):
    layout = kdb.Layout()
    try:
        layout.read(str(clip))
    except RuntimeError as error:
        fail(f"{clip}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{clip}: {len(tops)} top cells")
    die = tops[0].dbbox()
    parts = []
    for index in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(index)
        if box.empty() or box == die:
            continue
        info = layout.get_info(index)
        parts.append((info.layer, info.datatype, tops[0].shapes(index).size(), str(box)))
    if not parts:
        fail(f"{clip}: no shape but the die's boundary")
    return tuple(sorted(parts))


def main():
    if len(sys.argv) < 3:
        fail("usage: drc_windows.py WINDOWS SIGNOFF_DIR [SIGNOFF_DIR ...]")
    windows = int(sys.argv[1])
    union = set()
    for folder in sys.argv[2:]:
        clips = sorted((Path(folder) / "drc").glob("window*.gds"))
        if not clips:
            fail(f"{folder}: no drc/window*.gds clips")
        own = {signature(clip) for clip in clips}
        if len(own) != len(clips):
            fail(f"{folder}: {len(clips)} clips but {len(own)} different windows")
        print(f"drc_windows: {folder}: {len(clips)} windows")
        union |= own
    print(f"DRC WINDOWS: {len(union)} different windows of {windows} checked by {len(sys.argv) - 2} runs,"
          f" {windows - len(union)} checked by none")


if __name__ == "__main__":
    main()
