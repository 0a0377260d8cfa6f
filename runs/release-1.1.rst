Release 1.1: run R2
===================

Run R2 is ``make release`` on commit 5d89e2f, which clones the
committed HEAD into ``../curlew_pimc_release`` with an empty build
folder and runs ``make signoff RELEASE=1`` there, on 8 threads. It was
started after run S9 had signed off the working build of the same
flow; this record gets its verdict and figures when it ends.
