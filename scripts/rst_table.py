# ============================================================================
# rst_table.py             Simple reStructuredText tables for the reports
# ============================================================================
"""One function, table(), shared by the hand-off report scripts."""


def table(title, headers, widths, rows):
    """The lines of a '.. table::' directive with a simple table: a rule, the
    headers, a rule, one line a row, a rule. Cells are left-aligned in the
    given widths; trailing blanks are dropped."""
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return "   " + " ".join(f"{text:<{width}}" for text, width in zip(cells, widths)).rstrip()

    return [f".. table:: {title}", "", rule, line(headers), rule] + [line(row) for row in rows] + [rule]
