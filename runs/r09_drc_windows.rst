r09: DRC over ten draws of windows
==================================

Sign-off's DRC runs the kit's deck on 128 of the die's 638 windows
(29 columns by 22 rows) and draws others with ``--seed``. On the r09
layout of release 1.2 the default draw ran in the whole sign-off run
(``make signoff-record`` on the tree of ``a07764f``), and seeds 2 to 10
ran on 2026-12-24, three at a time, each with its own folder::

   signoff run signoff/pnc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

on the same layout in ``build/flow``. Its final DEF is identical, byte
for byte, to the one that the 1.2 release run built.

=============  ==========  ==========  =================  ===========
draw           violations  new         stock markers,     time
                           windows     not judged
=============  ==========  ==========  =================  ===========
default        0           128         58,232             in the
                                                          whole run
``--seed 2``   0           57          57,998             18 min
``--seed 3``   0           45          56,081             18 min
``--seed 4``   0           35          55,039             17 min
``--seed 5``   0           23          58,771             20 min
``--seed 6``   0           14          57,435             19 min
``--seed 7``   0           12          57,544             20 min
``--seed 8``   0           7           57,733             18 min
``--seed 9``   0           6           57,913             18 min
``--seed 10``  0           9           56,573             17 min
=============  ==========  ==========  =================  ===========

No draw found a violation. All ten covered 336 of the 638 windows
(53%), as on r07 (337, ``runs/r07_drc_windows.rst``). The windows never
drawn are the dots of the map below (north at the top, west on the
left), made by ``$PYTHON_EXE scripts/drc_windows.py 638 FOLDERS`` over
the ten folders::

     ...............##...#.#...#..
     ......##.###...##....#...#...
     ....#.##......###............
     ###..##.......####...........
     ##....##......###.......##..#
     ......##...#...#......##.....
     #.....##.#....####.#######...
     .##...##......###..#######...
     ..###.##.#########.########..
     #.#####.##############..#####
     #.#####################.#####
     ..#####################.#####
     ..#####################.#####
     ####.#######.#####.##########
     ###...##......###..#########.
     .##...##......###..#########.
     .###..##......##..#.#######..
     #.#...##.....###.#..######...
     #.....##..#...####.#######...
     ......##......####.###.#.....
     ...#.###..#...####.#....#....
     #....###......##..#.##.###...

The 302 windows never drawn lie mostly over the SRAMs and in the empty
north-east and south-east corners. They were not checked.
