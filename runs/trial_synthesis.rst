Trial synthesis and the lane count
==================================

The first synthesis of the full RTL ran in the flow (variant ``base``, commit
after "LANES = 1", ORFS with ``SYNTH_HIERARCHICAL = 1``, ``-noabc``, LVT, RVT
and SLVT allowed). The plan's estimates were about half of what came out.

==================  =============  =================
Unit                Plan (cells)   Synthesized cells
==================  =============  =================
``iou_unit``        22,000         about 47,600
``bilinear_lane``   5,000          18,052
``bin_accumulator`` 2,500          12,059
``crop_scheduler``  2,500          7,437
``grid_generator``  1,000          2,933
``bank_arbiter``    4,000          2,337
``crop_output``     1,000          1,625
``box_decoder``     3,000          2,523
``nms_scheduler``   1,500          1,051
``reg_file``        800            457
``cfg_port``        400            155
Total               about 49,000   96,595
==================  =============  =================

The IoU figure is the top's total less the other units, since the report lists
its Booth and carry-save trees as separate modules. Cell area is 12,791 um2
without the macros. A second synthesis with ABC's default script in place of
``-noabc`` gave 95,745 cells, so the count is not an artefact of the mapping
script. Standalone trial syntheses of the units with ABC and ideal wires had
given 29,043 cells for the IoU unit and 50,499 for the sampler at two lanes.

Lane count
----------

``LANES`` moves only the sampler. At one lane the lane and the requantizer
alone take 30,000 cells, and a second lane adds a lane and doubles the channels
the requantizer handles each cycle. Two lanes would therefore place well over
110,000 cells, and one lane is the count nearest to 50,000. One lane gives 197
cycles a crop on the workload run (``crop_cycles``), against the scaled target
of 256, and 211 over the whole frame. We set ``LANES = 1``.

What failed or is open
----------------------

- The placed count stays about twice the plan's 50,000. The locked size limit
  (100,000 planned cells, 1.5 times for the size check) is met.
- The same synthesis has 40.9% SLVT cells (``scripts/vt_share.py``), over the
  32% limit. Synthesis has to map with LVT and RVT and take SLVT only where
  placed timing needs it.
