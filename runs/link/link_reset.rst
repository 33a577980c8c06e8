..
   ===========================================================================
   link_reset.rst -- fault flags after a link reset, before and after
   ===========================================================================

##############################
Fault Flags After a Link Reset
##############################

1. Cause
========

The link framer cleared its word, CRC and mark toggles in its reset branch.
The core port and the mute stage compare each synchronized toggle with its
last value and have no reset on that side, so after an odd number of CRC
errors or mark faults a LINK_RESET returned the toggle to zero and the core
took the change for one more event. FAULTS bit 0 or 2 was set again after
the host had cleared it, with no bad word on the link.

2. Fix
======

The three toggles are initialized by configuration only and hold through a
link reset, as specification Section 4.2 gives for the source side of a
handshake. Every other event toggle that crosses a clock was read: the
shared handshake already had no reset on its toggles, and the reference
monitor's toggle and its checker leave only the board reset, together.

With the word toggle held, the link supervisor saw no word for the whole
link divider sequence after every LINK_RESET, took it for a stopped
forwarded clock and reset the link twice more. Before the fix, the cleared
toggle gave it a change at the start of the reset in about half of the
resets, so it fired on some of them only. The supervisor now counts no
quiet cycle while the sequence runs.

3. Runs
=======

The case ``link_reset_faults`` clears FAULTS after a mark fault and after a
CRC error, each followed by a LINK_RESET and a relock, and also makes one
LINK_RESET with no fault before it. The testbench alone was run as below
(``tb/top/run.sh``, release point 3).

====================  ==========================================  ======================================
Commit                link_reset_faults                           Whole suite
====================  ==========================================  ======================================
294bb34               FAIL, FAULTS 00000004 and 00000001 after    85 cases, the two new cases failing
                      the two resets                              as listed
4e9a88a (toggles)     PASS, every reset 00000000                  ``reset_access_link`` times out: 3
                                                                  releases, 2 resets after, on 7 tries
2bca4ce (supervisor)  PASS                                        85 of 85 pass, ``reset_access_link``
                                                                  1 release and no reset after
====================  ==========================================  ======================================

The plant ``fault_after_reset`` sends a CRC error after each reset, and the
case fails on all three resets.

4. Not checked
==============

The supervisor's flag comes from the link divider sequence, which is cleared
without a clock, through two flops. No case stops the forwarded clock in the
middle of a LINK_RESET.
