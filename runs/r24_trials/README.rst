Trial scripts of run R24
========================

OpenROAD scripts run on the stock gcd design of OpenROAD-flow-scripts
(sky130hd), routed by ``make route`` of the flow with NUM_CORES=4 into a
work folder outside the repository, each as

    IN_DB=<work>/results/sky130hd/gcd/base/5_3_fillcell.odb OUT_DIR=<folder> \
      openroad -no_init -no_splash -threads 2 -exit <script>

with EXTRACT=0 or 1 for ``extract_in_session.tcl``. Results are in
``../r24_relayout.rst`` section 2, and for ``global_route_again.tcl``
in section 7. They are no part of the build or CI.
