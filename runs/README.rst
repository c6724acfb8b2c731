Runs
====

Each row is one layout or sign-off run that decided something, failed runs
included. The record named in the first column gives the failing paths or
report lines, the diagnosis and the fix that followed. Slack figures are in
ns at the slow corner with 5% OCV and the specification's uncertainty, unless
the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
