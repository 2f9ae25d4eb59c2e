Respin copy: patches that did not apply, and CI without the respin
=====================================================================

The respin is built from a copy of the base sources with both patches of
``eco/`` applied (specification, Respin). Two faults let the respin's
checks run on a copy that was not the respin.

Fault 1: patches skipped inside the checkout
--------------------------------------------

The copy step ran ``git apply`` inside the copy. Where the copy lies inside
the checkout (build/ an ordinary folder), git takes the patch's paths from
the top of the repository, skips every path outside the current folder, and
exits 0. The copy also came from ``git archive HEAD``, so uncommitted changes
were left out without a word.

Run on a fresh clone of c67ec2b with build/ an ordinary folder::

   make build/respin/both        -> exit 0, no message
   diff -rq rtl build/respin/both/rtl   -> no difference (no stray flag, no fold)

With build/ linked outside the checkout the same target applied both
patches.

Mend: the copy takes the work tree's tracked files (uncommitted changes
included and listed, untracked files left out and listed), and each patch is
applied with git's repository search stopped at the copy's parent
(``GIT_CEILING_DIRECTORIES``), so its paths resolve in the copy wherever the
copy lies. ``scripts/respin_markers.sh`` then fails the step unless the copy
holds a marker of each applied patch: the fold
(``assign node_folded = ...``) in ``rtl/rmp_agu.sv`` for the hash, and
``status_value[1] = stray_flag;`` in ``rtl/rmp_regs.sv`` for the flag. A patch
with no marker in its table fails.

Runs of the mended step (this commit's files):

==========================================================  ==================================
case                                                        result
==========================================================  ==================================
clone, build/ ordinary folder, ``make respin-markers-bad``  hash, stray and both copies
                                                            patched, markers pass; planted
                                                            copies 4 passed, 0 failed
clone, mended check with the old ``git apply`` line         exit 2: both markers missing,
                                                            "FAIL 2 of 2 patches not found"
checkout, build/ linked outside, ``make respin-ci``         markers pass; planted copies 4
                                                            of 4; respin lock 2/2, design
                                                            14/14, bench 16/16 (16 s)
clone with an uncommitted RTL edit and an untracked file    edit listed and in the copy;
                                                            untracked file listed, left out
==========================================================  ==================================

The planted copies (``tests/cases/respin_markers_bad.sh``): a copy of the
base RTL with no patch, the hash copy checked for both patches, the stray
copy checked for both, and a patch name without a marker. Each must fail and
name exactly the missing patch.

Fault 2: no landing built the respin
------------------------------------

``make ci`` ran the base's checks only. ``git apply --check`` of each
commit's own patches on a copy of that commit's sources, at every
first-parent commit from 1694446 to f902b27 (seven)::

   hash.patch   applies at all seven
   stray.patch  "error: doc/interface.rst: patch does not apply" at all seven

Mend: ``make ci`` runs ``make respin-ci`` at the end of its RTL half: the
three copies with their markers, the planted copies, and
``signoff run signoff/rmp_respin.toml --only lock,design,bench`` on the
delivered copy. A base change that breaks either patch, or the respin's
tests, now fails its landing.

``.ci/run`` on a clean clone of commit e0bbd42 with build/ an ordinary folder
inside the checkout, an empty HOME and ``env -i``: exit 0 in 8 min 32 s. Its
respin part: the three copies with their markers, the planted copies 4 passed
and 0 failed, and the respin's design 14 of 14 and bench 16 of 16 (sign-off
reported the lock not applicable in the clone, as for the base's bench).
