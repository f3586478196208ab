r13: DRC over four draws of windows
===================================

Sign-off's DRC runs the kit's deck on 128 of the die's 638 windows
(29 columns by 22 rows) and draws others with ``--seed``. On the
landscape layout r13 of release 1.4 the default draw ran in the whole
sign-off run of ``make signoff-record`` on the tree of ``0e7b032``, and
seeds 2 to 4 ran on 2026-12-24, one after the other, each with its own
folder::

   signoff run signoff/pnc.toml --only drc --seed N -j 4 --out build/signoff/r13_drc_seedN

on the same layout in ``build/flow``. The machine also carried the
1.4 release run and other work, so the times are long.

=============  ==========  ==========  =================  ===========
draw           violations  new         stock markers,     time
                           windows     not judged
=============  ==========  ==========  =================  ===========
default        0           128         57,037             in the
                                                          whole run
``--seed 2``   0           59          57,180             19 min
``--seed 3``   0           49          55,098             29 min
``--seed 4``   0           34          54,575             21 min
=============  ==========  ==========  =================  ===========

No draw found a violation. The four covered 270 of the 638 windows
(42%), as r11's four draws did (``runs/r11_drc_windows.rst``). The
windows never drawn are the dots of the map below (north at the top,
west on the left), made by ``$PYTHON_EXE scripts/drc_windows.py 638
FOLDERS`` over the four folders::

   ...............#....#.....#..
   ......#....#...#.....#...#...
   ......#.......#.#............
   #.....#.......#.##...........
   #.....#.......##.............
   ......##...#...#......##.....
   ......##.......###..######...
   ..#...##.......#...#######...
   ..###.#..###.....#.########..
   #.#####.##############..#####
   .#####################..#####
   ..##########.################
   .######.##############..#####
   #..#.#.####.####..#.##.######
   #.#...##......###..###.#####.
   .##...##......###..#..##.##..
   .##...##......##.....#####...
   #.....##.......#....######...
   #.....##.......###.#######...
   ......##......###..###.......
   ...#..##..#...##.............
   .....###......#.....##..##..#

The 368 windows never drawn lie mostly over the SRAMs and in the empty
north-east and south-east corners. They were not checked.
