Releases
========

A release is the commit from which its release run built both levels and
signed them off. The repository holds no tags, so this list is where a
release is looked up. Check a release out by its commit to rebuild it as it
was signed off.

=======  ========================================  ============  ==========================================
Release  Commit                                    Release run   Layout
=======  ========================================  ============  ==========================================
1.0      86f1f35c2557001837a904add02ec5c54359fc1c  release-1.0   full place and route
1.1      7c4394f468af919014a1762ea6fd2141b733f57c  release-1.1   ECO on the 1.0 layouts
1.2      ad5583208ee8f2040a9b18de55514bf7889d001c  release-1.2   metal-only ECO on 1.1
2.0      f05e0eb8c7c09a9b3ef1c4906d9a3d230951da0b  release-2.0   new layout of every mask, two grades
2.1      4f5bb009eab28b068dcc77f2db9f33ef6ea85b06  release-2.1   area and power recovery on 2.0's die
3.0      3e7db5542c14bfcd158f92b84a45e8550c842f53  release-3.0   the deep-FIFO derivative beside 2.1's chip
3.1      5bc3c144375c118c9ab1265529422c5472bf9dc3  release-3.1   both products again, core soft reset fix
=======  ========================================  ============  ==========================================

Signing off a release
---------------------

Each release is signed off by ``make signoff`` at its own commit, from a
clean checkout with an empty ``build/``. The command builds what the
release's layouts need from the committed files and runs the sign-off
configurations that the release names:

=======  ==========  ====================================================  =================================================
Release  Commit      Sign-off configurations at its commit                 What ``make signoff`` builds there
=======  ==========  ====================================================  =================================================
1.0      86f1f35     ``signoff/lane.toml``, ``signoff/chip.toml``          both levels from the 1.0 sources
1.1      7c4394f     ``signoff/lane_1_1.toml``, ``signoff/chip_1_1.toml``  1.0 from its netlists, then the 1.1 ECO stages
                                                                           on a patched copy of the sources
1.2      ad55832     ``signoff/lane_1_1.toml``, ``signoff/chip_1_2.toml``  1.0 and 1.1 from their netlists, then the 1.2
                                                                           metal-only stage
2.0      f05e0eb     ``signoff/lane.toml``, ``signoff/chip.toml``          both levels from the RTL at 6.666 ns and their
                     (133.3 MHz); ``signoff/lane_150.toml``,               views, then the four sign-off runs and the
                     ``signoff/chip_150.toml`` (150 MHz)                   project's own checks at both grades
2.1      4f5bb00     as 2.0                                                as 2.0, with the 2.1 flow (area and power
                                                                           recovery)
3.0      3e7db55     as 2.1, and ``signoff/chip_deep.toml`` (133.3 MHz),   the lane once and both chips, then the six
                     ``signoff/chip_deep_150.toml`` (150 MHz)              sign-off runs and every own check of both
                                                                           chips at both grades
3.1      5bc3c14     as 3.0                                                as 3.0
=======  ==========  ====================================================  =================================================

For example, to sign off release 1.2 again::

    git clone <repository> ppmrx-1.2 && cd ppmrx-1.2
    git checkout ad5583208ee8f2040a9b18de55514bf7889d001c
    make signoff

The lane of release 1.2 is the lane of release 1.1, so it keeps the 1.1
configuration's name.

Release 2.0 is cut on the main line, and its release run, release-2.0,
signed both grades off from a clean checkout of f05e0eb. Release 1.x's
netlists, ECO stages, constraints and configurations, with the ``tool:`` row
of the 1.2 chip's sign-off (its count of added cells), stay at their own
commits and left the main line when release 2.0 was cut.

Release 2.1 is cut on the main line, and its release run, release-2.1,
signed both grades off from a clean checkout of 4f5bb00. Release 2.0 stays
buildable at its own commit, in the same way as the 1.x releases::

    git clone <repository> ppmrx-2.0 && cd ppmrx-2.0
    git checkout f05e0eb && make signoff

Release 3.1 is cut on the main line, and its release run, release-3.1,
signed both products off at both grades from a clean checkout of 5bc3c14.
It lays both products out again with the core soft reset brought to the
FIFO read side through a synchronizer on ``out_clk``. Release 3.0's records
that compare release 2.1's chip with release 2.1 (``make chip-equiv-2-1``
and ``make compare-2-1-layout``) hold at commit 4c432d5, where the chip
still has release 2.1's function; from release 3.1 on it differs from it
under the soft resets, so they stand outside the build and CI::

    git clone <repository> ppmrx-3.0 && cd ppmrx-3.0
    git checkout 4c432d5 && make chip-equiv-2-1

Release 3.1's chip runs in release-3.1 read the kit's pad Liberty at a
1.5 V core supply beside that of each corner's core supply. From commit
abfabc6 on, each corner reads only the latter, once; run liberty-1, at
that commit, rebuilt release 3.1's layouts unchanged and signed both
products off again at both grades with the same sign-off figures.

Release 3.0 is cut on the main line, and its release run, release-3.0,
signed both products off at both grades from a clean checkout of 3e7db55.
It holds two products: the deep-FIFO derivative, new in 3.0, and release
2.1's chip, built again by the 3.0 flow. Release 2.1 as it was taped out
stays buildable at its own commit::

    git clone <repository> ppmrx-2.1 && cd ppmrx-2.1
    git checkout 4f5bb00 && make signoff

Release 2.0's two grades
------------------------

Release 2.0 has one layout of each level, built at the 150 MHz grade's
6.666 ns, and signs it off at both grades: at 133.3 MHz (7.5 ns) under
``signoff/lane.toml`` and ``signoff/chip.toml``, and at 150 MHz under
``signoff/lane_150.toml`` and ``signoff/chip_150.toml``. ``make handoff``
then collects the views of both grades (document Integration notes,
section Hand-off views).
