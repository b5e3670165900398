#!/usr/bin/env python3
"""Write a LEF and Liberty stand-in of fsi_part from its planned outline, for the top until the partition has an abstract."""

import argparse
import pathlib

WIDTH = 1300.0
HEIGHT = 1058.4
EDGE_PIN_PITCH = 1.08          # spine pins between 860 um and 1,260 um
ADC_PIN_PITCH = 10.0
SUPPLY_PITCH = 75.6
SUPPLY_WIDTH = 4.0
SUPPLY_OFFSET = 18.9

# Partition ports, scan ports included
INPUTS = [
    ("rst_n", 1), ("cfg_req", 1), ("cfg_we", 1), ("cfg_addr", 8), ("cfg_wdata", 32),
    ("swp_start", 1), ("swp_half", 1), ("swp_points", 8), ("swp_abort", 1),
    ("ref_start", 1), ("ref_half", 1), ("ref_valid", 1), ("ref_point", 7), ("ref_window", 1),
    ("ref_last", 1), ("ref_x", 35), ("fit_sel", 2), ("test_mode", 1), ("scan_en", 1), ("scan_in", 2),
]
OUTPUTS = [
    ("cfg_ack", 1), ("cfg_rdata", 32), ("dec_valid", 1), ("dec_channel", 2), ("dec_point", 7),
    ("dec_diff", 32), ("dec_mag", 23), ("fit_sum_y", 42), ("fit_sum_xy", 77),
    ("stat_ready", 1), ("stat_capture_done", 1), ("stat_fit_done", 1), ("stat_flag", 1),
    ("stat_clk_req", 1), ("scan_out", 2),
]
ADC_NORTH = ["adc_clk", "adc_lane[0]", "adc_lane[1]", "adc_lane[2]", "adc_lane[3]"]
ADC_WEST = ["adc_frame"] + [f"adc_lane[{bit}]" for bit in range(4, 12)]

# Timing of the registered boundary, per corner: setup, hold, clock to output (ns)
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125, "setup": 0.40, "hold": 0.10, "clk_q": 0.90},
    "typ": {"voltage": 1.20, "temperature": 25, "setup": 0.25, "hold": 0.06, "clk_q": 0.55},
    "fast": {"voltage": 1.32, "temperature": -40, "setup": 0.18, "hold": 0.04, "clk_q": 0.38},
}
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def south_pins():
    """Pins of the spine-facing edge with their x: core_clk and rst_n at the inner corner, then the rest westward."""
    placed = [("core_clk", WIDTH - 20.0), ("rst_n", WIDTH - 30.0)]
    x = WIDTH - 42.0
    for name, width in INPUTS + OUTPUTS:
        if name == "rst_n":
            continue
        for label in bits(name, width):
            placed.append((label, x))
            x -= EDGE_PIN_PITCH
    return placed


def rect(x0, y0, x1, y1):
    return f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"


def write_lef(path, name):
    outputs = {pin for port, width in OUTPUTS for pin in bits(port, width)}
    text = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n",
            f"MACRO {name}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {name} 0 0 ;\n",
            f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;\n  SYMMETRY X Y ;\n"]

    def pin(label, direction, use, shapes):
        text.append(f"  PIN {label}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n")
        text.extend(shapes)
        text.append(f"    END\n  END {label}\n")

    # SIGNAL PINS
    for label, x in south_pins():
        use = "CLOCK" if label == "core_clk" else "SIGNAL"
        direction = "OUTPUT" if label in outputs else "INPUT"
        layer = "Metal4" if label in ("core_clk", "rst_n") else "Metal2"
        pin(label, direction, use, [f"      LAYER {layer} ;\n", rect(x - 0.13, 0.0, x + 0.13, 0.52)])
    for index, label in enumerate(ADC_NORTH):
        x = 20.0 + index * ADC_PIN_PITCH
        use = "CLOCK" if label == "adc_clk" else "SIGNAL"
        pin(label, "INPUT", use, ["      LAYER Metal2 ;\n", rect(x - 0.13, HEIGHT - 0.52, x + 0.13, HEIGHT)])
    for index, label in enumerate(ADC_WEST):
        y = HEIGHT - 20.0 - index * ADC_PIN_PITCH
        pin(label, "INPUT", "SIGNAL", ["      LAYER Metal3 ;\n", rect(0.0, y - 0.13, 0.52, y + 0.13)])

    # SUPPLY PINS
    for net, offset in (("VDD", SUPPLY_OFFSET), ("VSS", SUPPLY_OFFSET + SUPPLY_PITCH / 2)):
        shapes = ["      LAYER TopMetal1 ;\n"]
        x = offset
        while x + SUPPLY_WIDTH < WIDTH - 10.0:
            shapes.append(rect(x, 5.0, x + SUPPLY_WIDTH, HEIGHT - 5.0))
            x += SUPPLY_PITCH
        pin(net, "INOUT", "POWER" if net == "VDD" else "GROUND", shapes)

    # The block owns Metal1 to Metal5; the top reaches it over TopMetal2 only.
    text.append("  OBS\n")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        text.append(f"    LAYER {layer} ;\n" + rect(0.6, 0.6, WIDTH - 0.6, HEIGHT - 0.6))
    text.append("  END\n")
    text.append(f"END {name}\n\nEND LIBRARY\n")
    path.write_text("".join(text))


def write_lib(path, name, corner):
    figures = CORNERS[corner]
    library = f"{name}_{CORNER_NAMES[corner]}"
    text = [f"library ({library}) {{\n",
            "  delay_model : table_lookup;\n  time_unit : \"1ns\";\n  voltage_unit : \"1V\";\n",
            "  current_unit : \"1uA\";\n  pulling_resistance_unit : \"1kohm\";\n",
            "  leakage_power_unit : \"1pW\";\n  capacitive_load_unit (1,pf);\n",
            "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n",
            "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n",
            "  slew_lower_threshold_pct_rise : 20;\n  slew_lower_threshold_pct_fall : 20;\n",
            "  slew_upper_threshold_pct_rise : 80;\n  slew_upper_threshold_pct_fall : 80;\n",
            f"  nom_process : 1;\n  nom_voltage : {figures['voltage']};\n  nom_temperature : {figures['temperature']};\n",
            f"  operating_conditions ({CORNER_NAMES[corner]}) {{\n    process : 1;\n"
            f"    voltage : {figures['voltage']};\n    temperature : {figures['temperature']};\n  }}\n",
            f"  default_operating_conditions : {CORNER_NAMES[corner]};\n",
            "  lu_table_template (load_1d) {\n    variable_1 : total_output_net_capacitance;\n"
            "    index_1 (\"0.01, 0.1, 0.3\");\n  }\n",
            f"  cell ({name}) {{\n    area : {WIDTH * HEIGHT:.1f};\n    dont_use : true;\n"]
    widths = sorted({width for _, width in INPUTS + OUTPUTS + [("adc_lane", 12)] if width > 1})
    for width in widths:
        text.insert(-1, f"  type (bus_{width}) {{\n    base_type : array;\n    data_type : bit;\n    bit_width : {width};\n"
                        f"    bit_from : {width - 1};\n    bit_to : 0;\n    downto : true;\n  }}\n")

    def scalar(kind, value):
        return f"        {kind} (scalar) {{ values (\"{value:.3f}\"); }}\n"

    def check(related, kind, value, fall=False):
        edge = "falling" if fall else "rising"
        return (f"      timing () {{\n        related_pin : \"{related}\";\n        timing_type : {kind}_{edge};\n"
                + scalar("rise_constraint", value) + scalar("fall_constraint", value) + "      }\n")

    def output_arc(related):
        # Drive of a four-fold buffer: about 0.8 ns per pF at the slow corner
        slope = 0.8 * figures["clk_q"] / CORNERS["slow"]["clk_q"]
        delays = ", ".join(f"{figures['clk_q'] + slope * load:.3f}" for load in (0.01, 0.1, 0.3))
        slews = ", ".join(f"{0.08 + 2 * slope * load:.3f}" for load in (0.01, 0.1, 0.3))
        body = ""
        for kind, values in (("cell_rise", delays), ("cell_fall", delays), ("rise_transition", slews),
                             ("fall_transition", slews)):
            body += f"        {kind} (load_1d) {{ values (\"{values}\"); }}\n"
        return (f"      timing () {{\n        related_pin : \"{related}\";\n        timing_type : rising_edge;\n"
                + body + "      }\n")

    def port(label, width, direction, body):
        if width == 1:
            text.append(f"    pin ({label}) {{\n      direction : {direction};\n{body}    }}\n")
        else:
            text.append(f"    bus ({label}) {{\n      bus_type : bus_{width};\n      direction : {direction};\n{body}    }}\n")

    for clock in ("core_clk", "adc_clk"):
        port(clock, 1, "input", "      clock : true;\n      capacitance : 0.02;\n")
    port("rst_n", 1, "input", "      capacitance : 0.01;\n")
    registered = check("core_clk", "setup", figures["setup"]) + check("core_clk", "hold", figures["hold"])
    for name, width in INPUTS:
        if name != "rst_n":
            port(name, width, "input", "      capacitance : 0.005;\n" + registered)
    # Double data rate capture on both edges of the ADC clock
    captured = "".join(check("adc_clk", "setup", figures["setup"], fall) + check("adc_clk", "hold", figures["hold"], fall)
                       for fall in (False, True))
    port("adc_frame", 1, "input", "      capacitance : 0.005;\n" + captured)
    port("adc_lane", 12, "input", "      capacitance : 0.005;\n" + captured)
    for name, width in OUTPUTS:
        port(name, width, "output", "      max_capacitance : 0.3;\n" + output_arc("core_clk"))
    text.append("  }\n}\n")
    path.write_text("".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)
    write_lef(folder / "fsi_part.lef", "fsi_part")
    for corner in CORNERS:
        write_lib(folder / f"fsi_part_{corner}.lib", "fsi_part", corner)


if __name__ == "__main__":
    main()
