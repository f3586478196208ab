r06: DRC over ten draws of windows
==================================

Sign-off's DRC runs the kit's deck on 128 of the die's 638 windows
(29 columns by 22 rows, about 9.7 by 9.9 um each) and draws others with
``--seed``. On the r06 layout we ran the default draw, as part of a
whole sign-off run, and further draws, each with its own folder::

   signoff run signoff/pnc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

Seeds 2 to 5 first ran on the layout built in ``build/flow_next`` (read
with ``-D flow=build/flow_next``), whose DEF is identical to the one in
``build/flow`` that the whole run read. All ten draws below were then
run again, three at a time, on the layout that the release run
(``runs/release.rst``) built from a clean checkout of ``90cd2c2``: the
default draw inside the release run, seeds 2 to 10 from that checkout.
That layout is the r06 layout (the release run found its views and
recorded figures equal), and seeds 2 to 5 gave the same marker counts
in both builds.

=============  ==========  ==========  =================  ===========
draw           violations  new         stock markers,     time
                           windows     not judged
=============  ==========  ==========  =================  ===========
default        0           128         57,495             in the
                                                          release run
``--seed 2``   0           58          56,843             19 min
``--seed 3``   0           42          54,657             18 min
``--seed 4``   0           28          56,177             19 min
``--seed 5``   0           26          56,532             19 min
``--seed 6``   0           18          56,115             19 min
``--seed 7``   0           14          56,436             19 min
``--seed 8``   0           7           56,388             19 min
``--seed 9``   0           8           56,363             19 min
``--seed 10``  0           12          55,169             18 min
=============  ==========  ==========  =================  ===========

No draw found a violation, so nothing needed a fix. The first five
draws covered 282 of the 638 windows (44%), and all ten 341 (53%).
Each further draw added fewer windows, because the draws favour
windows with cells in them: the SRAM rows and the empty north-east and
south-east corners were drawn least. The windows never drawn are the
dots of the map below (north at the top, west on the left), made by
``$PYTHON_EXE scripts/drc_windows.py 638 FOLDERS`` over the ten
folders::

     ...............##...#.#...#..
     ......##.###..###....#...#...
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
     ##.#.#..#..#.###############.
     ###...##......###...#.######.
     .##...##......###..##.#####..
     .###..##......##..#########..
     #.#...#......###.#.#######...
     #.#...##..#...####.#######...
     ......##......####.######....
     ...#.###..#...##.#......#....
     #....###......##..#.##.###...

What was not checked: 297 windows were never drawn, and the SRAMs have
no layout, so the deck saw them as their LEF pins in every draw.
