Repeatable builds
=================

The first full pass left the top's clock tree and repairs looking
different from run to run, so the signed-off top (top-final-2) could not be
rebuilt from the committed scripts. The search covered the usual causes: thread
counts, unordered iteration, random seeds, state carried between stages,
and inputs taken by date or by existence.

What was found
--------------

Every stage runs in a fresh session of the router with a pinned thread
count (``-threads 4``), no stage sets a seed, and the stage scripts iterate
over database lists and sorted names. Two runs of the top's whole chain
from the same synthesized netlist into two empty folders gave identical
DEFs at every stage, from ``1_init`` to ``8_eco``, and the same DEFs as the
build folder that had made them before.

The variation came from the inputs. The top's stages read the slice's
views from ``build/ulysses_slice/views``, and make chose what stood there by
the existence of a marker file: abstracts of the placed slice when the
slice's final views had not been copied yet, the final views once they had.
A top built before the slice's final views saw another slice clock and
other port timing than one built after. The first pass also changed the
clock script between runs, which the README of that pass said.

Fix
---

The top is built on the slice's final views by default, and they are
prerequisites of its stages, so a top stage first builds the slice to its
views. CI, which takes the top only through placement, asks for the placed
abstracts with ``SLICE_VIEW_KIND = placed``, and they go to
``build/ulysses_slice/abstract``. Each stage is redone when the content of
its inputs changes, as before.

Check
-----

Commit ``f0ce577`` was cloned twice into empty folders, and both levels
were built to their hand-off views in each (``make signoff`` in the first,
``make views`` in the second, 9 minutes 18 seconds, four threads), while the
working build folder had been brought to the same commit by ordinary
incremental runs. All three agree to the byte::

    5eb07ba16b27747015845231cebe7fd7  ulysses_slice/final/final.def
    5988d49a9ffff74a02fd8183a1f50a78  ulysses_slice/final/final.gds
    141aa297d02121fd4f2d11611b80cacc  ulysses_dir/final/final.def
    279fa34ad25f88a0c24ab6387fac0654  ulysses_dir/final/final.v
    eddffe87d8e6f570cfefd3a99a5064f7  ulysses_dir/final/final.spef
    a0078a4b0450cf0cc001e187fa74eae5  ulysses_dir/final/final.gds

The synthesized netlists of both levels and the DEFs after the tree, the
ECO and the flat ECO stage agree as well. Runs with another thread count
were not compared.
