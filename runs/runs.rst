.. ============================================================================
.. runs.rst     Table of layout runs
.. ============================================================================

==========
Layout runs
==========

Each run that reached placement or further is listed below, with the figures
that its own stage logs printed at SS: setup WNS and TNS, hold WNS, global
route overflow, detailed-route faults and placed standard-cell area. The
records named in the last column give the cause and fix.

RUNTABLE
