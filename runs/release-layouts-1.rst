release-layouts-1: release 1.3's final layouts as a check
==========================================================

The long-delay derivative is built beside the base, stepping B and stepping
C, whose final layouts must stay exactly those of release 1.3. We wrote the
SHA-256 of the five final DEFs of run release-5's build (the base's slice,
front end and top, stepping B's top and stepping C's top) into
``runs/release-1.3-layouts.sha256``, and ``make check-release-layouts``
compares the working build's DEFs with them. It stands among the project's
checks that ``make signoff`` runs after the layouts.

On the working build at commit a5fc849 (release 1.3's layouts, built for
run signoff-2) every file reads OK. On a copy of that build with one blank
line added to stepping C's DEF and the front end's DEF removed, the check
exits 1::

    brc_fe/results/asap7/brc_fe/base/6_final.def: FAILED open or read
    brc_c/results/asap7/brc/base/6_final.def: FAILED
    sha256sum: WARNING: 1 listed file could not be read
    sha256sum: WARNING: 1 computed checksum did NOT match

The GDS files are not compared here, because each stream-out stamps its
own date: release-5's and the working build's GDS of one layout differ in
their hashes although their DEFs are equal.
