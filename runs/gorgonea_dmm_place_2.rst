Top placement, second run
=========================

A clean clone at commit 657a0ec, with the spine's first timing fixes (port
inputs registered, the request table's slot lookup split, the loader's FP32
subtract in three stages) and the routed tile's views, was placed with
``make top-place``.

::

   worst slack max -141.5
   tns max -104224.2
   failing u_request_table   263 ends   -30852.1 ps
   failing u_ray_intake      260 ends   -29975.0 ps
   failing u_feeder          538 ends   -20589.2 ps
   failing u_commit          138 ends    -9701.0 ps
   failing u_ray_loader      309 ends    -8956.7 ps
   place: global route overflow 39 tracks, 0 at the column ends

The worst 20 paths start at ``e_hit_ready``. The east unit's release of a
finished ray was combinational from the port's ready into the 256-bit decodes
of the request table's last flags and the intake's stored bits (-141 ps). The
other failing groups are the feeder's direction product and the emitter's
vertex-store read (-109 ps and -94 ps), the loader's fixed-point rounding
(-125 ps), the north unit's SRAM enables (-57 ps) and the load bus into
tile 0 (-77 ps at the tile pin). The next round registers the release,
rebalances those stages and adds a register on the load bus.

Not run: clock tree, routing, hold.
