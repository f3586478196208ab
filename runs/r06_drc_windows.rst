r06: DRC over five draws of windows
===================================

Sign-off's DRC runs the kit's deck on 128 of the die's 638 windows
(29 columns by 22 rows, about 9.7 by 9.9 um each) and draws others with
``--seed``. On the r06 layout we ran the default draw, as part of a
whole sign-off run, and four further draws, each with its own folder::

   signoff run signoff/pnc.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

The four seeded draws read the layout built in ``build/flow_next``
with ``-D flow=build/flow_next``. Its DEF is identical to the one in
``build/flow`` that the whole run read, because the flow repeats
exactly at a fixed thread count.

============  ==========  ==========  =================  ==========
draw          violations  new         stock markers,     time
                          windows     not judged
============  ==========  ==========  =================  ==========
default       0           128         57,495             23 min
``--seed 2``  0           58          56,843             20 min
``--seed 3``  0           42          54,657             20 min
``--seed 4``  0           28          56,177             30 min
``--seed 5``  0           26          56,532             30 min
============  ==========  ==========  =================  ==========

No draw found a violation, so nothing needed a fix. Together the five
draws covered 282 of the 638 windows (44%). The draws favour windows
with cells in them: the SRAM rows and the empty north-east and
south-east corners were drawn least. The windows never drawn are the
dots of the map below (north at the top, west on the left), made by
``$PYTHON_EXE scripts/drc_windows.py 638 FOLDERS``::

     ...............#....#.#...#..
     ......#....#...##....#...#...
     ......#.......###............
     ##....#.......####...........
     #.....#.......##............#
     ......##...#...#......##.....
     ......##.......###..######...
     .#....##......##...#######...
     ..#####..###.#.#.#.##.#..####
     #.###########################
     #.######.####################
     .####.######.########.#######
     ..#####....##########.#######
     #..#.#........##..#.########.
     #.#...##......###...#..####..
     .##...##......###..##.#####..
     .##...##......##..#########..
     #.....#......#.#...#######...
     #.....##.......###.#######...
     ......##......####.####.#....
     ...#..##..#...##.#......#....
     .....###......##....##..##...

What was not checked: 356 windows were never drawn, and the SRAMs have
no layout, so the deck saw them as their LEF pins in every draw.
