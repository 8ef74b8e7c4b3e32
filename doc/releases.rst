Releases
========

A release is the commit from which its release run built both levels and
signed them off. The repository holds no tags, so this list is where a
release is looked up. Check a release out by its commit to rebuild it as it
was signed off.

=======  ========================================  ============  ============
Release  Commit                                    Release run   Layout
=======  ========================================  ============  ============
1.0      86f1f35c2557001837a904add02ec5c54359fc1c  release-1.0   full place and route
1.1      7c4394f468af919014a1762ea6fd2141b733f57c  release-1.1   ECO on the 1.0 layouts
1.2      ad5583208ee8f2040a9b18de55514bf7889d001c  release-1.2   metal-only ECO on 1.1
=======  ========================================  ============  ============

The head of the repository holds the RTL, testbench, model and flow of
release 2.0, which is under way and not released. Until it is cut, ``make
signoff`` at the head signs off release 1.2 from commit c254016, the last
commit that holds the 1.2 RTL and its layout chain. It takes that commit's
tree into ``build/release-1.2`` with ``git archive`` and runs ``make
signoff`` there, which rebuilds release 1.0's layouts from the netlists
committed under ``netlists/release-1.0``, applies release 1.1's ECO stages
with the patch netlist under ``netlists/release-1.1``, and then the
metal-only stage of release 1.2, as the document Engineering changes
describes. ``make signoff-2.0`` builds both levels of release 2.0 from the
head's RTL and signs them off at both grades.

To sign off an earlier release, check out its commit and run ``make
signoff`` there with an empty ``build/``:

=======  ==============================================  ==========================================
Release  Sign-off configurations at its commit           What ``make signoff`` builds there
=======  ==============================================  ==========================================
1.0      ``signoff/lane.toml``, ``signoff/chip.toml``    both levels from the 1.0 sources
1.1      ``signoff/lane_1_1.toml``,                      1.0 from its netlists, then the 1.1 ECO
         ``signoff/chip_1_1.toml``                       stages on a patched copy of the sources
1.2      ``signoff/lane_1_1.toml``,                      1.0 and 1.1 from their netlists, then the
         ``signoff/chip_1_2.toml``                       1.2 metal-only stage
=======  ==============================================  ==========================================

The lane of release 1.2 is the lane of release 1.1, so it keeps the 1.1
configuration's name.
