r07: DRC over ten draws of windows
==================================

Sign-off's DRC runs the kit's deck on 128 of the die's 638 windows
(29 columns by 22 rows) and draws others with ``--seed``. On the r07
layout of release 1.1 the default draw ran inside the 1.1 release run
(``runs/release.rst``, a clean checkout of ``2505f41``), and seeds 2 to
10 ran on 2026-12-23, three at a time, each with its own folder::

   signoff run signoff/pnc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

on the layout in ``build/flow`` built from the same commits. Its final
DEF is identical, byte for byte, to the one that the release run built.

=============  ==========  ==========  =================  ===========
draw           violations  new         stock markers,     time
                           windows     not judged
=============  ==========  ==========  =================  ===========
default        0           128         57,841             in the
                                                          release run
``--seed 2``   0           59          57,012             18 min
``--seed 3``   0           40          55,333             18 min
``--seed 4``   0           28          56,072             18 min
``--seed 5``   0           26          56,871             18 min
``--seed 6``   0           17          57,036             18 min
``--seed 7``   0           14          57,125             18 min
``--seed 8``   0           6           56,853             18 min
``--seed 9``   0           8           57,545             19 min
``--seed 10``  0           11          55,506             18 min
=============  ==========  ==========  =================  ===========

No draw found a violation. All ten covered 337 of the 638 windows
(53%); the draws favour windows with cells in them, as on r06
(``runs/r06_drc_windows.rst``, 341 windows). The windows never drawn
are the dots of the map below (north at the top, west on the left),
made by ``$PYTHON_EXE scripts/drc_windows.py 638 FOLDERS`` over the ten
folders::

     ...............##...#.....#..
     ......#..###..###....#...#...
     ....#.##......###............
     ###..##.......####...........
     ##....##......###.......##..#
     ......##...#...#......##.....
     ##....##.#....####.#######...
     .##...##......###..#######...
     .###############.#.##########
     #############################
     ########.####################
     .############################
     .######...###################
     ##.#.#..#..#.#####.#########.
     ###...##......###...#.######.
     .##...##......###..##.#####..
     .###..##......##..#########..
     #.#...#......###.#.#######...
     #.#...##..#...####.#######...
     ......##......####.######....
     ...#.###..#...##.#......#....
     .....###......##..#.##.###...

What was not checked: 301 windows were never drawn, most of them over
the SRAMs and in the empty north-east and south-east corners, and the
SRAMs have no layout, so the deck saw them as their LEF pins in every
draw. The ECO drill's layout had its own default draw only
(``runs/r08_eco_drill.rst``).
