Release 1.2 metal-only change
=============================

The scripts, patches and sign-off configuration of the release 1.2 change (``STATUS.FRAME_START`` and
``IRQ_ENABLE`` bit 5, metal-only on the release 1.1 spare cells), as they stood at commit ``fe47aa3``.
Each file's path under this folder is its path in that commit's tree, with the patches of ``eco/``
at the top.

They run at ``fe47aa3`` only. There the sources were those of release 1.1, the Makefile included
``flow/eco.mk``, and ``make signoff`` from an empty ``build/`` rebuilt the 1.1 layout, applied the
patches to a copy of the sources (``make eco12-src``), made the change on a copy of the 1.1 final
database and signed off both (run P22, ``runs/p22_release_1_2.rst``). The release 1.2 function has
since been folded into the sources, and this tree builds its layout whole, so nothing in its
Makefile, flow or CI reads these files.
