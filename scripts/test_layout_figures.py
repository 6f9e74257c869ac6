"""The layout figures on a small DEF: shares within the limits pass, too many SLVT cells or hold buffers fail."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("layout_figures.py")

LEF = """SITE core
  SIZE 0.054 BY 0.27 ;
END core
MACRO BUF_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUF_L
MACRO BUF_SL
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUF_SL
MACRO FILLER_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_L
MACRO ram
  CLASS BLOCK ;
  SIZE 2.7 BY 2.7 ;
END ram
"""


def design(tmp_path, cells):
    rows = "".join(f"ROW row_{index} core 0 {index * 270} N DO 100 BY 1 STEP 54 0 ;\n" for index in range(20))
    components = "".join(f"    - {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master in cells)
    text = (f"VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 5400 5400 ) ;\n{rows}"
            f"COMPONENTS {len(cells)} ;\n{components}END COMPONENTS\nEND DESIGN\n")
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "t.def").write_text(text)
    return tmp_path / "t.def", tmp_path / "cells.lef"


def run(def_file, lef, *more):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_file), "--lef", str(lef), *more],
                          capture_output=True, text=True)


def test_figures_within_limits(tmp_path):
    cells = [(f"u{index}", "BUF_L") for index in range(18)] + [("u18", "BUF_SL"), ("hold1", "BUF_L"),
                                                               ("fill", "FILLER_L"), ("mem", "ram")]
    result = run(*design(tmp_path, cells))
    assert result.returncode == 0, result.stdout
    assert "cells 20" in result.stdout
    assert "slvt_pct 5.0" in result.stdout
    assert "hold_pct 5.0" in result.stdout
    assert "utilization_pct 30.0" in result.stdout


def test_slvt_share_fails(tmp_path):
    cells = [("u0", "BUF_L"), ("u1", "BUF_SL")]
    result = run(*design(tmp_path, cells))
    assert result.returncode == 1
    assert "FAIL SLVT cells 50.0% over 35%" in result.stdout


def test_hold_share_fails(tmp_path):
    cells = [(f"u{index}", "BUF_L") for index in range(9)] + [("hold7", "BUF_L")]
    result = run(*design(tmp_path, cells))
    assert result.returncode == 1
    assert "FAIL hold buffers 10.0% of the cell area, over 7%" in result.stdout
