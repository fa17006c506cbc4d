import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "def_compare.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"

# Runs the comparison on two DEFs with the technology loaded and no design,
# and prints each key of its result and each fault on a line of its own.
DRIVER = """\
read_lef {tech}
source {script}
set comparison [def_compare {before} {after} {{{edited}}}]
foreach key {{sections rewired moved other_layers unknown_vias}} {{
  puts "result $key: [join [dict get $comparison $key] {{ }}]"
}}
dict for {{net layers}} [dict get $comparison layers_by_net] {{
  puts "result layers of $net: [join $layers {{ }}]"
}}
dict for {{layer count}} [dict get $comparison layers] {{
  puts "result statements on $layer: $count"
}}
foreach fault [def_compare_faults $comparison] {{
  puts "fault $fault"
}}
puts "result end"
"""

COMPONENTS = ["- u_drive INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;",
              "- u_load INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;"]
NET_A = ["- a ( u_drive Y ) ( u_load A ) + USE SIGNAL",
         "+ ROUTED M2 ( 1300 1200 ) ( 2300 * ) VIA12",
         "NEW M1 ( 1300 1100 ) ( * 1200 ) ;"]
NET_B = ["- b ( u_load Y ) + USE SIGNAL",
         "+ ROUTED M2 ( 2400 1200 ) ( 3000 * ) ;"]


def design(components=COMPONENTS, net_a=NET_A, net_b=NET_B, vias=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 5000 5000 ) ;"]
    if vias:
        lines += [f"VIAS {len(vias)} ;", *vias, "END VIAS"]
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
              "NETS 2 ;", *net_a, *net_b, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def compare(tmp_path, before, after, edited=("a",)):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on the PATH, so the DEF comparison cannot run"
    assert TECH_LEF.is_file(), f"no technology LEF at {TECH_LEF}"
    (tmp_path / "before.def").write_text(before)
    (tmp_path / "after.def").write_text(after)
    driver = tmp_path / "compare.tcl"
    driver.write_text(DRIVER.format(tech=TECH_LEF, script=SCRIPT, before=tmp_path / "before.def",
                                    after=tmp_path / "after.def", edited=" ".join(edited)))
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(driver)], capture_output=True,
                            text=True, cwd=tmp_path, timeout=120)
    out = result.stdout + result.stderr
    assert result.returncode == 0, out
    assert "result end" in out, out
    results = {}
    faults = []
    for line in out.splitlines():
        if line.startswith("result ") and ": " in line:
            key, _, value = line[len("result "):].partition(": ")
            results[key] = value.split()
        elif line.startswith("fault "):
            faults.append(line[len("fault "):])
    return results, faults, out


def test_equal_defs_give_no_fault(tmp_path):
    results, faults, out = compare(tmp_path, design(), design())
    assert faults == [], out
    assert results["sections"] == [] and results["rewired"] == [] and results["moved"] == [], out


def test_net_written_in_another_order_is_unchanged(tmp_path):
    reordered = [NET_A[0], "+ ROUTED M1 ( 1300 1100 ) ( * 1200 )", "NEW M2 ( 1300 1200 ) ( 2300 * ) VIA12 ;"]
    results, faults, out = compare(tmp_path, design(), design(net_a=reordered))
    assert faults == [] and results["rewired"] == [], out


def test_changed_component_gives_section_fault(tmp_path):
    moved = [COMPONENTS[0], COMPONENTS[1].replace("2160 1080", "2376 1080")]
    results, faults, out = compare(tmp_path, design(), design(components=moved))
    assert results["sections"] == ["COMPONENTS"], out
    assert faults == ["DEF section COMPONENTS changed"], out


def test_new_via_definition_is_allowed(tmp_path):
    via = ["- VIA12_wide + RECT M1 ( -20 -20 ) ( 20 20 ) + RECT V1 ( -9 -9 ) ( 9 9 ) "
           "+ RECT M2 ( -20 -20 ) ( 20 20 ) ;"]
    results, faults, out = compare(tmp_path, design(), design(vias=via))
    assert results["sections"] == ["VIAS"], out
    assert faults == [], out


def test_wire_on_non_routing_layer_gives_layer_fault(tmp_path):
    implant = NET_A[:2] + ["NEW LVTN ( 1300 1100 ) ( * 1200 ) ;"]
    results, faults, out = compare(tmp_path, design(), design(net_a=implant))
    assert results["rewired"] == ["a"], out
    assert results["other_layers"] == ["LVTN"], out
    assert faults == ["wiring changed on LVTN, which is no metal or via layer"], out


def test_moved_wire_of_unedited_net_is_listed(tmp_path):
    moved = [NET_B[0], "+ ROUTED M2 ( 2400 1200 ) ( 2800 * ) VIA12 ;"]
    results, faults, out = compare(tmp_path, design(), design(net_b=moved))
    assert results["moved"] == ["b"], out
    assert results["rewired"] == [], out
    assert results["layers of b"] == ["M1", "M2", "V1"], out
    assert results["statements on M2"] == ["3"], out
    assert faults == [], out


def test_via_unknown_to_the_technology_gives_fault(tmp_path):
    unknown = [NET_B[0], "+ ROUTED M2 ( 2400 1200 ) ( 3000 * ) VIA12_missing ;"]
    results, faults, out = compare(tmp_path, design(), design(net_b=unknown))
    assert results["unknown_vias"] == ["VIA12_missing"], out
    assert faults == ["wiring changed with via VIA12_missing, which neither the design nor the technology "
                      "defines"], out
