Ibanda-ADM
==========

Ibanda-ADM is the shared-buffer admission controller of a 12.8 Tb/s switch. Eight ``adm_slice``
partitions, one per pipeline, sit around ``adm_top`` and each decides one enqueue request per cycle
at 800 MHz on ASAP7.

- `Plan <plan.rst>`_: sizes, floorplan, clocking, budgets and scan
- `Interface specification <interface.rst>`_: ports, fields, orders, registers and resets
- `Counter bank map <bank_map.rst>`_: bank and word of every counter entry
- `Design review <design_review.rst>`_: findings on the plan and what covers them
- `Integration notes <integration.rst>`_: views, placement, clocks and what the chip must guarantee
- `Releases <release.rst>`_: releases 1.1 and 1.0, what each contains, its figures and what is signed off
- `Protocol models <protocol_models.rst>`_: Murphi models of the counter protocol and what they found
- `Runs <../runs/runs.rst>`_: every bench, check and flow run, with a record of each that decided
  something
