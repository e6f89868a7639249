Run-time kit
============

The block is delivered at the long-life grade of its die, which is qualified
for twelve years powered at 105 C junction. The grade adds an aging derate
and tighter transition limits to the installed IHP SG13G2 PDK and its
OpenROAD-flow-scripts platform. Every stage of the flow reads a run-time copy
of the kit in ``build/kit``, which ``scripts/tighten_kit.tcl`` writes at build
time (``make kit``). The installed kit is only read, and the copy only
tightens it.

Sign-off times the layout with the installed Liberty files and the project's
SDC. Each change that timing depends on is therefore made in the SDC as well,
so that the flow, sign-off and the timing views see the same limits.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - where
     - installed
     - run-time
     - reason
   * - maximum transition on every cell pin and library default
     - standard-cell Liberty at the slow, typical and fast corners (200 limits
       each)
     - 2.5074 ns
     - 0.8 ns
     - the grade's maximum transition on data nets at every corner, so that
       synthesis and repair work to it instead of being judged against it
       afterwards
   * - maximum transition on SRAM pins and library default
     - Liberty of the four macro types at three corners (3 limits each, 5 on
       the two-port macro)
     - 1.0 ns
     - 0.8 ns
     - as above; the SRAM input limits of 0.5952 ns are tighter already and
       stay
   * - maximum transition on clock paths
     - SDC, ``set_max_transition -clock_path``
     - none
     - 0.4 ns
     - the grade's limit on clock nets, which a Liberty file can't tell apart
       from data nets
   * - maximum transition on the design
     - SDC, ``set_max_transition``
     - none
     - 0.8 ns
     - the grade's limit on data nets, for sign-off, which reads the installed
       Liberty
   * - aging derate on late cell delays
     - SDC, ``set_timing_derate -late -cell_delay`` for the slow role
     - 1.05
     - 1.1235 (1.05 x 1.07)
     - the grade's 7% aging derate at the slow corner, on top of the 5% OCV

The derates by corner role are given in the specification (Timing
constraints). The typical and fast roles keep the OCV derates alone, since
the grade's aging derate applies at the slow corner.

Two further differences from the installed platform are not part of the grade
and loosen nothing:

- The Liberty files come from the PDK's ``libs.ref`` (release 0.1.4), which
  sign-off reads too, and not from the platform, whose copies are of release
  0.1.3. The platform's other Liberty files (I/O cells and SRAMs that the
  block does not use) are left out, so no cell can be mapped beyond those of
  the three standard-cell corners and the four macro types.
- ``make_tracks.tcl`` puts each layer's tracks at the technology LEF's pitch,
  0.48 um for the vertical layers and 0.42 um for the horizontal ones, with
  no offset, so that the cells' pins fall on them. The platform's file has
  Metal2 and Metal4 at 0.42 um, which is under the LEF's pitch of 0.48 um, and
  Metal1, Metal3 and Metal5 at 0.48 um. Design rules stay those of the
  installed technology LEF and DRC deck, which the copy does not touch.

The extraction rules are the platform's ``IHP_rcx_patterns.rules``, copied as
a file where the platform has a link to it.

Check
-----

``make check-kit`` runs ``scripts/check_kit.tcl`` on ``build/kit``. It fails
when any of the following holds:

- a Liberty line of the run-time copy differs from the installed file of the
  same name, other than a maximum transition that went down;
- a transition limit of a Liberty copy is over the SDC's design limit;
- a Liberty file of the run-time kit has no installed counterpart, which would
  add cells;
- a platform file other than the Liberty files and ``make_tracks.tcl`` is
  missing, added or not equal byte for byte to the installed one;
- the tracks of a layer are denser than the technology LEF's pitch in the
  layer's direction;
- a late derate in the SDC is under 1.1235 on cells at the slow role, under
  1.05 otherwise, or an early derate is over 0.95.

``make check-kit-bad`` (``tests/cases/check_kit_bad.sh``) plants one
loosening at a time in a copy of the kit or of the SDC: a cell limit raised
over the installed one, a limit raised over the SDC's, an added library, a
lowered via spacing in the technology LEF, Metal2 tracks at 0.40 um and the
slow role without the aging derate. The check must fail on each and name it.
On the run-time kit of commit 4bb1a13 it printed::

    sg13g2_stdcell_slow_1p08V_125C.lib: 84 cells as installed, 200 limits lowered, 0 other lines changed
    RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib: 1 cells as installed, 5 limits lowered, 0 other lines changed
    platform: 111 files as installed, 43 Liberty files left out, make_tracks.tcl generated
    tracks: 7 layers, none under the technology's pitch
    derates, slow role: early -cell_delay 0.95, late -cell_delay 1.1235, early -net_delay 0.95, late -net_delay 1.05
    PASS kit: the run-time kit only tightens the installed one

and the planted copies gave, among others::

    FAIL sg13g2_stdcell_slow_1p08V_125C.lib: 'max_transition : 2.5074;' became 'max_transition : 3.0;'
    FAIL Metal2 tracks every 0.40 um, under the technology's pitch of 0.48 um
    FAIL slow role: late -cell_delay derate 1.05 under 1.1235
