Verification plan
=================

The top-level testbench drives the ports of ``shad_rroi`` from the cases that the
reference model writes, and compares every kept-box and crop beat with the
model's. Directed runs cover resets, the register port and back-pressure.

Case files
----------

``model/gen_cases.py`` writes each case into ``tests/cases/<case>/``. The files
are read with ``$readmemh``, one value a line.

=============  ===========  ============================================================
File           Digits       Content
=============  ===========  ============================================================
meta.hex       8            [0] box beats, [1] frames, [2] tiles, [3] expected kept beats,
                            [4] expected crop beats, [5] kept boxes of frame 0,
                            [6] groups of frame 0, [7] 0
boxes.hex      33           box input beats ``{tlast, tdata[127:0]}``, all frames in order
frames.hex     8            one line a frame, ``{gain[15:0], groups[7:0], threshold[7:0]}``
tiles.hex      16           feature beats, 2,048 a tile, tiles in the order they are consumed
kept.hex       17           expected kept-box beats ``{tlast, tdata[63:0]}``
crops.hex      17           expected crop beats ``{tlast, tdata[63:0]}``
=============  ===========  ============================================================

Tiles are consumed frame by frame and pass by pass. A frame with a group count
of 0 consumes none, so the next tile in the file belongs to the next frame that
runs a pass.

Cases
-----

- ``workload``: one frame of workload boxes (centres uniform over the 64 x 32
  tile, widths and heights uniform from 4 to 32 pixels, angle codes uniform),
  with a threshold and candidates chosen so that exactly 128 boxes are kept and
  a few more candidates arrive after the list is full. Eight groups and random
  tiles.
- ``mixed``: several frames. An empty frame with eight groups (one score-0 beat with TLAST, so
  eight passes over an empty list consume eight tiles), a frame whose candidates are all suppressed but the first, a frame with a group
  count of 0 followed by a frame that uses the tile loaded meanwhile, score-0
  beats inside a frame, thresholds of 0 and 255, gains that saturate both ways
  (0x4000 and 0x0010), boxes whose samples fall on integer pixel positions,
  boxes partly or wholly outside the tile, and short lists with back-to-back
  kept candidates.
- ``small``: two or three short frames, for the reset and back-pressure runs.
