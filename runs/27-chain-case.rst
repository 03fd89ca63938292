========================================================
27 Clean run of the settled share: stopped by a bad case
========================================================

A clean clone of commit ee297d4 ran ``make signoff`` (8 flow threads), with
commits 8528986 to 40649b3 pulled in while the base's flow ran. None of
them changes an input of a base stage. The base's flow, views and own checks
on the final database passed, and its layout is the same as run 26's
(``6_final.v`` and ``6_final.def`` equal byte for byte). The run then
stopped in the bad inputs of the own checks, before the sign-off run::

   Error: check_floorplan.tcl, 41 chains of 941 and 941 flops give no spread of 17
   make[2]: *** [scripts/checks.mk:110: check-chains-bad] Error 1

The bad input of the chain check moves flops from a longest chain to a
shortest one until they are 17 apart. A move changes the spread by two, and
on this layout chains 0 to 7 all hold 941 flops, so no move gives 17 and the
case could not be made. The case now asks for a spread of 17 or 18, and the
check's expected message takes either (commit c1201f0). On run 26's build
the case then gave::

   FAIL scan chains: chains 0 to 7 hold 950 941 941 941 941 941 941 932 flops, 18 apart, more than 16

and every other bad input of ``make own-checks-bad`` failed as expected on
that build. The clean run was made again as run 28.

Figures read from this run before it stopped (the same as run 26's)::

   slvt: 4176 of 50444 cells (8.28%), LVT 46268, RVT 0, limit 28%
   pass scan chains: chains 0 to 7 hold 941 941 941 941 941 941 941 941 flops, 0 apart, at most 16
   loop list pointer     14 registers  slack   182.8 ps  at u_packer.decide_valid_q$_SDFF_PN0_/D  from tfb_req_valid (port)
   loop group mask       64 registers  slack   290.8 ps  at u_packer.group_mask_q[46]$_SDFFE_PP0P_/D
