crop_tlast unknown after reset
==============================

The four-state reset simulation (``scripts/reset_x_check.sh``, Icarus on the
synthesized netlist of variant ``base`` with cell models built from the Liberty
functions) failed on its first run::

    FAIL crop_tlast unknown in 81 of 81 samples, first at 4.0 ns
    reset_x final: box_tready 0 feat_tready 0 crop_tvalid 0 crop_tlast x
    kept_tvalid 0 kept_tlast 0 cfg_ack 0 scan_out 0000

The output register of ``crop_tlast`` in ``crop_output`` had no reset and fed
back its own value while no beat was loaded, so it stayed unknown until the
first crop beat. ``crop_tvalid`` was low, so no receiver would take the beat,
but a control output must be known after reset. The register is now cleared by
the unit reset, like ``kept_tlast``. On a copy of the netlist with the output
tied, every other control output was known from the edges that the interface
note gives. The top bench passed all twelve runs after the change.
