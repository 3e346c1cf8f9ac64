handoff-7f03ecb
===============

``make views`` and the withdrawn-macro check on both final databases: the slice of
``slice-eco-4657c1b`` and the top of ``top-repair-68a78b5``, at 7f03ecb in the top's build. That
build holds a copy of the slice's final folder only, so make held the slice's final files and the
top's repaired route old (``make -o``) and wrote no stage again but the top's abstract.

Folders
-------

=============================================  =======  ==========================================
file                                           size     contents checked
=============================================  =======  ==========================================
adm_top/adm_top.gds                            212 MB   the eight slice layouts merged in; no
                                                        orphan cell (the SRAMs are empty by rule)
adm_top/adm_top.v                              4.9 MB   one module
adm_top/adm_top.spef                           63 MB    ``*DESIGN "adm_top"``
adm_top/adm_top.lef                            16 MB    ``CLASS BLOCK``, ``SIZE 931.824 BY 313.2``,
                                                        765 signal pins, ``VDD`` and ``VSS``
adm_top/adm_top.func.sdc, adm_top.shift.sdc    4.5 kB   copies of constraints/
adm_slice/adm_slice.gds                        129 MB
adm_slice/adm_slice.v                          12 MB    one module
adm_slice/adm_slice.spef                       145 MB
adm_slice/adm_slice.lef                        194 kB   ``CLASS BLOCK``, ``SIZE 220.32 BY 110.16``
adm_slice/adm_slice_{slow,typical,fast}.lib    850 kB   each written in a session of its own corner
adm_slice/adm_slice.func.sdc, .shift.sdc       3.4 kB   copies of constraints/
=============================================  =======  ==========================================

Each folder has a SHA256SUMS file. The slice's files are byte for byte those of its build
(``cmp`` on the views, LEF and GDS).

Withdrawn macro
---------------

scripts/check_withdrawn_macro.sh on the twelve files that ``make check-withdrawn`` lists, the slice's
from its own build and the top's and both hand-off netlists from the top's (the slice's paths are
shown relative to its build):

::

   ok   build/adm_slice/synth/orfs/results/asap7/adm_slice/base/1_2_yosys.v: 0 x fakeregfile_128x64 (68 modules)
   ok   build/adm_slice/synth/1_synth.v: 0 x fakeregfile_128x64 (68 modules)
   ok   build/adm_slice/place/3_place.def: 0 x fakeregfile_128x64 (71305 components)
   ok   build/adm_slice/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
   ok   build/adm_slice/final/6_final.def: 0 x fakeregfile_128x64 (395012 components)
   ok   build/handoff/adm_slice/adm_slice.v: 0 x fakeregfile_128x64 (1 modules)
   ok   build/adm_top/synth/orfs/results/asap7/adm_top/base/1_2_yosys.v: 0 x fakeregfile_128x64 (22 modules)
   ok   build/adm_top/synth/1_synth.v: 0 x fakeregfile_128x64 (22 modules)
   ok   build/adm_top/place/3_place.def: 0 x fakeregfile_128x64 (33115 components)
   ok   build/adm_top/final/6_final.v: 0 x fakeregfile_128x64 (1 modules)
   ok   build/adm_top/final/6_final.def: 0 x fakeregfile_128x64 (324255 components)
   ok   build/handoff/adm_top/adm_top.v: 0 x fakeregfile_128x64 (1 modules)
   check_withdrawn_macro: 12 files, 0 failed

It exited 0. Its bad inputs in tests/cases/ are run by ``make test-checks`` and were not run again
here.
