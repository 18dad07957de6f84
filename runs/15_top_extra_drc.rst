15 The top's DRC with the kit's extra rules
==========================================

The top's configuration leaves the kit's extra DRC rules out, as a release
of over 10,000 cells does, because two of their six groups met the
three-hour time-out on the two-unit top (run 10). This run judged the
one-unit top of runs 13 and 14 (final DEF and GDS unchanged since) with the
extra rules on and a patience of 5, which allows each tool five hours::

   make extra-drc-top EXTRA_DRC_PATIENCE=5 EXTRA_DRC_JOBS=4

The target runs the sign-off command's ``drc`` check alone, with its own
``--out``, on a copy of the top's configuration that turns the extra rules
on. With four cores the command started the extra groups 0, 1, 2 and 4 at
19:57, and the other groups as those ended. Each extra group runs flat on
one core.

.. list-table::
   :header-rows: 1

   * - Group
     - Started
     - Ended
     - Result
   * - extra 2
     - 19:57
     - 21:02, after 65 minutes
     - 0 markers
   * - extra 1
     - 19:57
     - 21:18, after 81 minutes
     - 0 markers
   * - wells (main rules)
     - 21:23
     - 21:44, after 21 minutes
     - 0 markers
   * - extra 0
     - 19:57
     - killed at 21:22, after 85 minutes, at 15 GB
     - none
   * - extra 5
     - 21:19
     - killed at 21:37, after 18 minutes, at 11 GB
     - none
   * - extra 3
     - 21:02
     - stopped at 21:55, after 53 minutes
     - none
   * - extra 4
     - 19:57
     - stopped at 01:00, after 303 minutes
     - none
   * - front end (main rules)
     - 21:44
     - killed at 21:51
     - none
   * - back end (main rules)
     - 21:51
     - stopped at 21:55
     - none

Extra groups 0 and 5 were killed by the kernel's out-of-memory handler,
which also took the main rules' front-end group at 21:51. The extra groups
held 6 to 15 GB each, about 40 GB together, while the release sign-off
(run 16) and its leftovers ran beside them on the same 48 GB. Group 3 and
the main rules were then stopped by hand, so that the release sign-off
kept its memory. Group 4 ran on alone and had not ended after 303 minutes,
when it was stopped so that the release could land. The target then
failed, as it must on a run that has not passed::

   make: *** [Makefile:92: extra-drc-top] Error 1 The main rules are judged by every sign-off run of the
top (run 16).

No group that ended found a marker, but the run did not end, and the extra
rules on the top stay on the pending list. The slow groups (0 and 4) take
over 85 and over 303 minutes on the top, against about 30 on the lane.
With four cores the extra groups alone need about 40 GB, so a whole run
needs the machine to itself, and group 4 alone takes more than five hours.
The extra rules on the top are therefore out of reach on this machine
within one working session.
