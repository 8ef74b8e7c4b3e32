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
=======  ========================================  ============  ============

From release 1.1 on, a later release is also built from the head of the
repository: ``make signoff`` rebuilds release 1.0's layouts from the
netlists committed under ``netlists/release-1.0`` and applies the ECO stages
that make the later release, as the document Release 1.1 engineering change
describes.
