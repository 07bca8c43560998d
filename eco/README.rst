Watermark ECO
=============

The watermark ECO adds the superblock watermark interrupt to the design as a
functional ECO. The sources in rtl/, tb/, model/ and tests/ stay without it,
so that make builds the layout without the watermark, and every change to
them is held in ``watermark.patch``. The ECO is not released.

The patch
---------

``watermark.patch`` is a git diff of rtl/, tb/, model/ and tests/ against
HEAD, with a/ and b/ prefixes and paths from the repository root. It carries
the SB_WATERMARK register, STATUS bit 4 and IRQ_ENABLE bit 4 in
rtl/apb_regs.sv, and the changes to the reference model, the bench and the
case files that test them. A new or deleted file is a whole-file hunk. The
patch holds no binary change, because patch can't apply one.

How make applies it
-------------------

``make eco-src`` copies rtl/, tb/, model/, tests/ and sim/ to build/eco/src
and applies the patch there with ``patch -p1`` at fuzz 0. A hunk that would
need fuzz, or that does not apply, stops the build, and its reject file is
left beside the file in the copy. The copy is made again when the patch, a
copied file or the list of copied files changes.

``eco/design.json`` names the copy's RTL, bench files, cases and model, and
signoff/pibc_watermark.toml reads it. ``make ci-eco-function`` runs the
patched model's tests and case check, then the lock, design, bench, coverage
and mutant checks of signoff/pibc_watermark.toml. It runs by hand, outside
CI.

Renewing the patch
------------------

Edit the sources in a tree of your own, such as a git worktree of the ECO
branch, and rewrite the patch from it::

    make eco-patch ECO_TREE=path/to/tree
    make ci-eco-function

Files that .gitignore names are left out. A new RTL or bench file must be
added to eco/design.json by hand.

The bench reads its cases from tests/cases of the root unless told
otherwise. The patch changes and adds case files, so every run in
eco/design.json and in the extra bench of signoff/pibc_watermark.toml gives
``+cases=build/eco/src/tests/cases``. ``make ci-eco-function`` fails if the
patch changes case files and either file lacks that argument.

The ECO script
--------------

``flow/watermark.mk`` (with ``flow/watermark_*.tcl`` and
``flow/watermark_cones.py``) builds the ECO's database from release 1.2's
routed database in eight steps, and runs at commit 1a59186, where make
builds release 1.2's layout and ``make eco-gds`` the ECO's. The layout that
make builds now carries later RTL repairs and was laid out anew, so the
script is outside the build and CI, and the Makefile does not include it.
Its run is in the run record *Watermark ECO*.
