Runs
====

Each run that decided something has a record here. Figures are at the slow corner unless a column says otherwise.

=========  =========  ===========  ========  =========  ==========  ========  =====  ============================
Run        Commit     Stage        WNS (ps)  TNS (ns)   Hold (ps)   Overflow  DRC    Area (µm², cells / SRAM)
=========  =========  ===========  ========  =========  ==========  ========  =====  ============================
place-1    fba2b0f    placement    −99.8     −19.5      not run     not run   —      8,399 / 8,427
place-2    9d7fc68    placement    −67.4     −7.4       not run     not run   —      8,637 / 8,427
=========  =========  ===========  ========  =========  ==========  ========  =====  ============================

==========  =========  ======================================================================
Run         Commit     Result
==========  =========  ======================================================================
bench-1     85076bf    lock, design, bench, coverage and mutants pass; 56 cycles a candidate
==========  =========  ======================================================================
