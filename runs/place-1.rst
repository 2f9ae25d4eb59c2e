First placement
===============

The first full-size run through detailed placement, at N = 2, with scan flops
(``make place``, 8 threads). The spare and chain hooks were not yet wired into
this run. Timing is at SS with ideal clocks, placement parasitics, 5% derates
and 27 ps setup uncertainty. The RTL was the first integrated version, before
the first RTL commit. The picture is of a companion run of the same flow with
the spare and chain hooks, on the RTL of about an hour earlier.

.. image:: place-1.png
   :width: 300

Banks are blue, request path orange, reply registers and lane slices green,
drain cyan, registers yellow, spares magenta, and unnamed gates grey.

Result
------

::

   place_report: cells 53712, cell area 7709.8 um2, taps 163.2 um2, banks 3745.3 um2
   place_report: core 115.56 x 187.38 um, utilization 53.7%
   place_report: setup WNS -123.6 ps, TNS -56820.3 ps
   -123.6  u_agu.current_indexed$_DFFE_PP_/QN  ->  u_agu.group_address[43]$_DFFE_PP_/D

1,085 endpoints failed. By group:

=====  ==========  ===========================  ==================================
count  worst, ps   endpoints                    cause
=====  ==========  ===========================  ==================================
325    -98.7       ``u_agu.current_address``    the A1 issue decision (a 64-to-1
248    -105.7      ``u_agu.current_mask``       selection of the busy bits, queue
                                                room, index beat) is about 630 ps
                                                deep and then fans out to about
                                                1,000 register enables
143    -123.6      ``u_agu.group_address``      the indexed/strided select came
                                                ahead of the index adder, behind
                                                its own fanout tree
46     -59.6       ``node[n].count_q``          per-node count of the replies
16     -72.4       ``node[n].has_credit_q``     registered in R1, subtract,
                                                saturate and compare, across the
                                                die
27     -52.2       ``priority_q``               grant loop
160    -37.0       lane queue ``entry_addr``    head pop shifting four entries
=====  ==========  ===========================  ==================================

Fix
---

The RTL was changed at the causes: the select moved after the index adder,
the slot check became an exact registered look-ahead that also takes the
drain's clear of this cycle, the mask stays constant during a vector with the
current group's enables in a register of their own, the A2 registers load
every cycle, and the reply count per node moved into R1. The second placement
gives the figures after these changes.
