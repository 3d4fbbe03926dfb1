Run records
===========

Each record gives one run of the implementation flow on the Shunde-ERM RTL:
the make targets, the settings that differ from ``flow/config.mk``, the run
times and the results. Timing is at the SS corner (0.63 V, 100 C) unless a
record says otherwise.

================== ========================= ===========================================================================
record             targets                   result
================== ========================= ===========================================================================
channel_counts     ``make channel-counts``   48,282, 47,474 and 46,523 synthesized cells at 8, 7 and 6 channels
place_01           ``make ci-flow``          50,049 placed cells, 54.20% at floorplan, WNS +1.4 ps, TNS 0, checks pass
cts_01             ``make cts``              WNS -1.4 ps setup and +1.0 ps hold, 84 ps of sink spread, 4,802 hold buffers
groute_01          ``make groute``           no overflow, WNS -30.1 ps setup and -24.1 ps hold
================== ========================= ===========================================================================
