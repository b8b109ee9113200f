top-route-9: channel inputs without the top's port buffer (stopped at global route)
==================================================================================

Restarted at the tree stage from top-route-8's placement, with partitions 4 and 5 at the
trunk's goal instead of +35 and +28 ps, and with each channel input wired straight to the
partition pin 23 um across the channel from its port: the partition's own port buffer
stands at that pin, and in top-route-7 the top's BUFx4 there was 27.7 ps of the worst
setup path (``ch4_rd_valid`` into partition 4).

The tree stage closed at -52.0/-17.6 ps. The global-route stage left 1,881 inputs
unbuffered, routed with no overflow (17.0% of the resources used), read -94.8 ps of
setup and -113.0 ps of hold before its repair, and stopped after the repair on
``[ERROR GRT-0116] Global routing finished with congestion`` in its closing incremental
route, which wrote no congestion report. The cause was not found in the time left; the
change was taken back, and the flow's scripts are top-route-8's.
