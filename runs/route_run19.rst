.. ===========================================================================
.. route_run19.rst
.. Run 19: the flow of commit 9165b37, built whole again
.. ===========================================================================

================================================
Run 19: The Flow of Commit 9165b37, Built Whole
================================================

Run 19 is ``make -j3 signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
ae68b4d, started at 01:16 in a fresh clone under ``/work`` whose build
folder was empty. Its stage inputs are those of commit 9165b37 (run 18);
the commits between changed only records and the README. Run 18's
build folder was lost before its 138 MHz sign-off, views and own checks
were read (``runs/route_run18.rst``, section 6), and its worktree had
no copy of the locked limits beside it, so its lock check was not
compared. This record is written in parts as the stages end.

1 Time Line
===========

Eight threads for the flow, three jobs of make.

=====================================  ========  ========  ==========
Stage                                  Ended     Minutes   Run 18
=====================================  ========  ========  ==========
start                                  01:16     \-        \-
=====================================  ========  ========  ==========

2 Misses and Next
=================

- Run 19 had not ended when this part was written.
