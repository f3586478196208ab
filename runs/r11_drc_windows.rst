r11: DRC over four draws of windows
===================================

Sign-off's DRC runs the kit's deck on 128 of the die's 638 windows
(29 columns by 22 rows) and draws others with ``--seed``. On the r11
layout of release 1.3 the default draw ran in each whole sign-off run,
and seeds 2 to 4 ran on 2026-12-24, three at a time, each with its own
folder::

   signoff run signoff/pnc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

on the same layout in ``build/flow``, whose final DEF is identical,
byte for byte, to the one that the 1.3 release run built. Seeds 5 to 10
were not run: the machine was needed for the release run.

=============  ==========  ==========  =================  ===========
draw           violations  new         stock markers,     time
                           windows     not judged
=============  ==========  ==========  =================  ===========
default        0           128         57,991             in the
                                                          whole run
``--seed 2``   0           60          57,515             21 min
``--seed 3``   0           48          55,455             20 min
``--seed 4``   0           34          55,005             20 min
=============  ==========  ==========  =================  ===========

No draw found a violation. The four covered 270 of the 638 windows
(42%), against 336 for ten draws on r09 (``runs/r09_drc_windows.rst``).
The windows never drawn are the dots of the map below (north at the
top, west on the left), made by ``$PYTHON_EXE scripts/drc_windows.py
638 FOLDERS`` over the four folders (the default draw from the release
run's ``build/signoff/release/pnc``)::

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
     ..##########.######.#########
     .######.##############..#####
     #..#.#.####.####..#.##.######
     #.#...##......###..###.#####.
     .##...##......###..#..##.##..
     .##...##......##.....#####...
     #.....##.......#....######...
     #.....##.......###.#######...
     ......##......###..###.......
     ...#..##..#...##.............
     .....###......##....##..##..#

The 368 windows never drawn lie mostly over the SRAMs and in the empty
north-east and south-east corners. They were not checked.
