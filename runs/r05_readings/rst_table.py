# ============================================================================
# rst_table.py : simple reStructuredText tables for the readings
# ============================================================================


def rst_table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return "\n".join(lines) + "\n"
