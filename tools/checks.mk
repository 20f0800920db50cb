CHECK_SIMULATE = poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS)
CHECK_LAYOUT = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# every violation of laypnr's own design-rule check in a routed database,
# those that detailed_route leaves uncounted included, as a table
CHECK_MARKERS = $(CHECK_LAYOUT) tools/drc_markers.tcl
