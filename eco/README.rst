ECOs of earlier releases
========================

The layouts of releases 2.3 and 2.2 come from rtl/ and flow/ alone, so the ECOs of earlier
releases are no longer part of the build. Their scripts and patches are kept here as they were
at the commit that ran them. They are not read by make, CI or the sign-off configuration, and
they run only from a checkout of that commit, where they stand at eco/ (and flow/, scripts/)
and ``make signoff`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - folder
     - commit
     - ECO
   * - release-2.1
     - 09a3c5a
     - ECO 03 on release 2.0's layout: the history read rule in the decoder, the AFC race in
       the reference model and the replay cases (run record ECO 03)
   * - release-1.2
     - ec768ea
     - ECO 01 (one history access per frame) on release 1.0's layout and ECO 02 (a scan_en
       tree and the clock-switch pins) on release 1.1's (run records ECO 01 and ECO 02)
