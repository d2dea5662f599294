g8: the layout of release 1.3
=============================

g8 is g6's flow with one more input to the route stage's last hold repair: ``csr_rst_n``'s hold
against ``csr_clk`` (``constraints/acb_1650_route_hold.sdc``), which the shift mode times and the
grade's functional constraints, timed against ``clk``, do not. Everything up to that repair is
g6's bit for bit (the tree's DEF included); the repair padded 7 ends, ``u_csr.core_csr_rst_n``
among them. g8 is the layout of release 1.3 (final DEF sha256 ``52f119411fb4f84c``).

Sign-off's checks on it, before the release run (``signoff run signoff/acb_1650.toml --only
bench,size,placement,power,slack,electrical,routing,exceptions,constrained,frozen --record``), all
passed. The worst ends:

.. code-block:: text

   setup, functional, SS   +3.6 ps  drain_ready -> u_drain.g_pair[..].g_entry[..].g_lane[..].u_gate.u_icg
   hold, functional, FF    +6.2 ps  u_drain.g_pair[7].g_lane[2].u_drain_lane.shifted_q[2] -> data_q[2]
   hold, shift, FF         +2.7 ps  csr_rst_n -> u_csr.core_csr_rst_n
   hold, shift, FF (g6)    -8.6 ps  the same end, before the repair read the port against csr_clk

=========================================  ==============  ==============
Figure                                     g6              g8
=========================================  ==============  ==============
Setup at SS, functional (flow report)      +1.0 ps         +1.0 ps
Setup at SS, sign-off                      not read        +3.6 ps
Hold at FF, functional, flow / sign-off    +7.2 / not run  +7.2 / +6.2 ps
Hold at FF, shift mode, sign-off           -8.6 ps         +2.7 ps
Port-register spread at SS, flow           25.4 ps         25.4 ps
Clock-pin slew at TT, flow                 54.9 ps         54.9 ps
=========================================  ==============  ==============

The margins are a few ps on the inputs into clock-gate enables and on the shift-mode hold of
``csr_rst_n``, so a layout change that redraws the placement can lose them, as g7 did.
