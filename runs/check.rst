=====================================
Floorplan check on a faulty database
=====================================

``scripts/check_floorplan.sh`` was shown to fail on a bad input once. A copy
of the scan-stage database of the interim netlist had queue SRAM 2 turned
from MX to R0 in place, by a scratch openroad session outside the repository
(``setPlacementStatus PLACED``, ``setOrient R0``, ``setLocation`` to its old
lower left corner, ``setPlacementStatus FIRM``, ``write_db``). The check then
found its read port on the wrong edge and exited with 1:

::

   FAIL  queue sram 2 (R0) has dout1 on its top edge, facing the stitch channel
   check_floorplan: 9 failed

The other eight failures were those of any database before placement: no
builder cell placed yet. On the unchanged database the same line passes:

::

   PASS  queue sram 2 (MX) has dout1 on its bottom edge, facing the stitch channel

The wrapper also fails when openroad or the database is missing, and the
openroad session ends within 900 s or fails.
