Run table as CSV
================

Nine notes of the run table held commas without quotes, so a CSV reader
split them into 13 to 15 fields. Those notes are now quoted, with their text
as it was, and ``make check-run-table``, part of ``make ci``, reads the table
with Python's csv module. It fails on a missing or empty table, a header
other than the table's own, a table with no runs, unterminated quoting and
any row without exactly 12 fields.

The check failed on a copy of the table in which one row had a thirteenth
field (first two lines, exit 2 from make), and it passes on the table (last
line):

.. code-block:: text

   FAIL: build/run_table/bad_row.csv:6: 13 fields, expected 12
   90 passed, 1 failed
   91 passed, 0 failed

It also failed on the table before the quoting (nine rows), on an empty file,
on a copy without its header, on a header alone, on an unterminated quote and
on a missing file. From a clean clone with only the system's Python 3 on the
path, ``make check-run-table`` passed.
