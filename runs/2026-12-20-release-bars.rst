Release bars on the signed-off layout
=====================================

Run: ``signoff run signoff/vpa.toml --release --out build/signoff-release``
on the layout of run ``signoff-5`` (flow of commit ``9429086``), at commit
``e1279f5``, after the die-area goal was taken from the locked limits and
dropped from ``signoff/vpa.toml``. Default cores, 12 minutes.

It printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 687 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 30 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vpa: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed under the release bars, so nothing was fixed and
``signoff/pending`` stayed empty. ``rebuilt`` had nothing to judge, because
no view was committed yet.

Not checked by this run, as its notes say: the kit's extra DRC rules, which
sign-off leaves out of a release of over 10,000 cells; the density rules;
the insides of the four SRAM masters, which are black boxes to DRC and LVS;
glitch power, since the activity comes from a run without cell delays; and
30 of 15,284 compare points of the RTL check, which rest on 20,000 random
cycles instead of a proof.
