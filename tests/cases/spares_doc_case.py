#!/usr/bin/env python3
"""Small DEFs for make eco2-spares-doc-selftest: one the spare map must read, two it must refuse."""

import os
import sys

PORTS = ["clk_core", "clk_cnv", "spi_sclk", "test_mode", "scan_en", "rst_n"]
GATE = "u_core.u_clk_rst.g_group\\[{}\\].u_group_gate.u_cell"
CAPTURE_Y = [979020, 1099800, 1387260, 1508040, 1795500, 1916280, 2203740, 2324520]
MIX = [
    ("inv0", "sg13g2_inv_1", "A"), ("inv1", "sg13g2_inv_1", "A"),
    ("nand0", "sg13g2_nand2_1", "A B"), ("nand1", "sg13g2_nand2_1", "A B"),
    ("nor0", "sg13g2_nor2_1", "A B"), ("nor1", "sg13g2_nor2_1", "A B"),
    ("aoi", "sg13g2_a21oi_1", "A1 A2 B1"), ("oai", "sg13g2_o21ai_1", "A1 A2 B1"),
    ("mux", "sg13g2_mux2_1", "A0 A1 S"), ("xor", "sg13g2_xor2_1", "A B"),
    ("buf", "sg13g2_buf_4", "A"), ("split", "sg13g2_buf_4", "A"),
    ("flop", "sg13g2_sdfrbpq_1", "CLK D RESET_B SCD SCE"), ("gate", "sg13g2_slgcp_1", "CLK GATE SCE"),
    ("delay0", "sg13g2_dlygate4sd3_1", "A"), ("delay1", "sg13g2_dlygate4sd3_1", "A"),
    ("diode0", "sg13g2_antennanp", "A"), ("diode1", "sg13g2_antennanp", "A"),
]


class Case:
    def __init__(self):
        self.cells = []
        self.nets = {}

    def cell(self, name, master, x, y, status="PLACED", orient="N"):
        self.cells.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append(f"( {inst} {pin} )")

    def flop(self, name, x, y, clock, reset, master="sg13g2_sdfrbpq_1"):
        self.cell(name, master, x, y)
        self.connect(clock, name, "CLK")
        self.connect(reset, name, "RESET_B")
        if master.startswith("sg13g2_sdf"):
            self.connect("scan_enable_leaf", name, "SCE")

    def buffer(self, name, source, target, x, y, master="sg13g2_buf_4"):
        self.cell(name, master, x, y)
        self.connect(source, name, "A")
        self.connect(target, name, "X")

    def mux(self, name, low, high, out, x, y, master="sg13g2_mux2_1"):
        self.cell(name, master, x, y)
        self.connect(low, name, "A0")
        self.connect(high, name, "A1")
        self.connect("test_mode_core", name, "S")
        self.connect(out, name, "X")

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ptx_top ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2880000 2880000 ) ;"]
        for index, y in enumerate((381780, 385560, 2494800)):
            lines.append(f"ROW ROW_{index} CoreSite 381600 {y} N DO 4410 BY 1 STEP 480 0 ;")
        lines.append(f"COMPONENTS {len(self.cells)} ;")
        lines += self.cells
        lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
        lines += [f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;" for port in PORTS]
        lines += ["END PINS", "BLOCKAGES 9 ;", "    - PLACEMENT RECT ( 381600 381780 ) ( 808740 808920 ) ;"]
        lines += [f"    - PLACEMENT RECT ( 437600 {y - 4000} ) ( 1230080 {y + 122780} ) ;" for y in CAPTURE_Y]
        lines += ["END BLOCKAGES", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            lines.append(f"    - {net} {' '.join(pins)} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def design(broken=None):
    case = Case()

    # Pads
    for index, port in enumerate(PORTS):
        pad = f"u_pad_{port}.u_cell"
        case.cell(pad, "sg13g2_IOPadIn", 1000000 + 80000 * index, 140000, "FIXED")
        case.nets.setdefault(port, []).append(f"( PIN {port} )")
        case.connect(port, pad, "pad")
        case.connect(f"{port}_core", pad, "p2c")

    # Clocks
    case.cell("u_core.u_clk_rst.u_group_enable", "sg13g2_tiehi", 1460000, 1780000)
    case.connect("group_enable", "u_core.u_clk_rst.u_group_enable", "L_HI")
    case.cell("u_core.u_clk_rst.u_gate_test", "sg13g2_tielo", 1465000, 1780000)
    case.connect("gate_test_low", "u_core.u_clk_rst.u_gate_test", "L_LO")
    for group in range(4):
        gate = GATE.format(group)
        case.cell(gate, "sg13g2_slgcp_1", 1470000 + 10000 * group, 1787940)
        case.connect("clk_core_core", gate, "CLK")
        case.connect("group_enable", gate, "GATE")
        case.connect("gate_test_low", gate, "SCE")
        case.connect(f"clk_group{group}", gate, "GCLK")
        if broken == "leaf" and group == 0:
            case.cell("clkbuf_leaf_group0", "sg13g2_and2_1", 1300000, 1900000)
            case.connect("clk_group0", "clkbuf_leaf_group0", "A")
            case.connect("lane_enable", "clkbuf_leaf_group0", "B")
            case.connect("clknet_group0", "clkbuf_leaf_group0", "X")
        else:
            case.buffer(f"clkbuf_leaf_group{group}", f"clk_group{group}", f"clknet_group{group}",
                        1300000 + 200000 * group, 1900000)
    case.mux("u_core.u_clk_rst.u_cnv_adc_mux.u_cell", "clk_cnv_core", "clk_group3", "clk_cnv_adc", 1417920, 1527120,
             "sg13g2_mux2_2")
    case.mux("u_core.u_clk_rst.u_cnv_dac_mux.u_cell", "clk_cnv_core", "clk_group1", "clk_cnv_dac", 1483200, 1534680,
             "sg13g2_mux2_2")
    case.mux("u_core.u_clk_rst.u_spi_mux.u_cell", "spi_sclk_core", "clk_group3", "clk_spi", 1351680, 1780380,
             "sg13g2_mux2_2")

    # Resets
    case.flop("u_core.u_clk_rst.phase\\[0\\]$_DFF_PN0_", 1443360, 1784160, "clk_core_core", "rst_n_core",
              "sg13g2_dfrbpq_1")
    case.cell("u_core.u_clk_rst.u_release", "sg13g2_nor2b_1", 1400000, 1770000)
    case.connect("rst_n_core", "u_core.u_clk_rst.u_release", "B_N")
    case.connect("lane_enable", "u_core.u_clk_rst.u_release", "A")
    case.connect("cnv_release_n", "u_core.u_clk_rst.u_release", "Y")
    for domain, clock, release in (("core", "clk_core_core", "rst_n_core"), ("cnv_dac", "clk_cnv_dac", "cnv_release_n"),
                                   ("cnv_adc", "clk_cnv_adc", "cnv_release_n"),
                                   ("cnv_core", "clk_core_core", "cnv_release_n")):
        stage = f"u_core.u_clk_rst.u_rst_{domain}.stage2$_DFF_PN0_"
        case.flop(stage, 1490000, 1784160, clock, release, "sg13g2_dfrbpq_1")
        case.connect(f"{domain}_stage2", stage, "Q")
        case.mux(f"u_core.u_clk_rst.u_rst_{domain}.u_bypass.u_cell", f"{domain}_stage2", "rst_n_core",
                 f"rst_{domain}_root", 1500000, 1776600)
        case.buffer(f"rst_{domain}_buffer", f"rst_{domain}_root", f"rst_{domain}_leaf", 1510000, 1776600)
    case.cell("u_core.u_clk_rst.u_spi_release", "sg13g2_nor2b_1", 1360000, 1770000)
    case.connect("rst_n_core", "u_core.u_clk_rst.u_spi_release", "B_N")
    case.connect("spi_cs_n_core", "u_core.u_clk_rst.u_spi_release", "A")
    case.connect("spi_release_n", "u_core.u_clk_rst.u_spi_release", "Y")
    case.mux("u_core.u_clk_rst.u_rst_spi_mux.u_cell", "spi_release_n", "rst_n_core", "rst_spi_leaf", 1364640,
             1769040, "sg13g2_mux2_2")

    # Scan enable
    case.buffer("scan_enable_buffer", "scan_en_core", "scan_enable_leaf", 1700000, 500000)

    # Registers of the units
    case.flop("u_core.u_corr_engine.g_lane\\[0\\].acc\\[0\\]$_DFF_PN0_", 1580000, 650000, "clknet_group0",
              "rst_core_leaf")
    case.connect("lane_enable", "u_core.u_corr_engine.g_lane\\[0\\].acc\\[0\\]$_DFF_PN0_", "Q")
    case.flop("u_core.u_regs.ctrl\\[0\\]$_DFF_PN0_", 1500000, 1220000, "clknet_group0", "rst_core_leaf")
    case.flop("u_core.u_dpd.y_q\\[0\\]$_DFF_PN0_", 1950000, 1400000, "clknet_group1", "rst_core_leaf")
    case.flop("u_core.u_feedback.norm_i\\[0\\]$_DFF_PN0_", 1300000, 1250000, "clknet_group2", "rst_core_leaf")
    case.flop("u_core.u_rotator.sample_q\\[0\\]$_DFF_PN0_", 1900000, 1900000, "clknet_group3", "rst_core_leaf")
    case.flop("u_core.u_spi_slave.shift\\[0\\]$_DFF_PN0_", 1440000, 1578000, "clk_spi", "rst_spi_leaf")
    case.flop("u_core.u_spi_slave.hold_cmd$_DFF_PN0_", 1450000, 1578000, "clk_spi", "rst_n_core")
    case.flop("u_core.u_cnv_if.u_adc_side.fault_pin_q$_DFF_PN0_", 400000, 1630000, "clk_cnv_adc",
              "rst_cnv_adc_leaf")
    case.flop("u_core.u_cnv_if.u_dac_side.slot\\[0\\]$_DFF_PN0_", 2170000, 2040000, "clk_cnv_dac", "rst_cnv_dac_leaf")
    case.flop("u_core.u_cnv_if.in_reset_q$_DFF_PN1_", 2000000, 1800000, "clknet_group2", "rst_cnv_core_leaf")

    # SRAMs
    for index, y in enumerate(CAPTURE_Y):
        case.cell(f"u_core.u_capture_store.u_cap_ram{index}.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 441600, y,
                  "FIXED", "FS" if index % 2 else "N")

    # Revision tie cells and their partners
    for bit in range(8):
        value = 0x12 >> bit & 1
        tie = f"u_core.u_regs.u_revision{bit}.g_{'one' if value else 'zero'}.u_cell"
        other = f"eco2_revision{bit}_other"
        case.cell(tie, "sg13g2_tiehi" if value else "sg13g2_tielo", 1600000 + 10000 * bit, 1300000)
        case.cell(other, "sg13g2_tielo" if value else "sg13g2_tiehi", 1602400 + 10000 * bit, 1300000)
        case.connect(f"revision{bit}", tie, "L_HI" if value else "L_LO")
        case.cell(f"u_core.u_regs.id_buffer{bit}", "sg13g2_buf_1", 1604800 + 10000 * bit, 1303780)
        case.connect(f"revision{bit}", f"u_core.u_regs.id_buffer{bit}", "A")
        case.connect(f"revision{bit}_other", other, "L_LO" if value else "L_HI")

    # Spare groups
    for group, (x, y) in ((1, (1540000, 1460000)), (2, (620000, 1300000))):
        inputs, diodes = [], []
        for index, (role, master, pins) in enumerate(MIX):
            name = f"eco2_spare{group:03d}_{role}"
            case.cell(name, master, x + 5000 * (index % 6), y + 3780 * (index // 6))
            for pin in pins.split():
                if broken == "tie" and group == 1 and role == "xor" and pin == "B":
                    continue
                (diodes if role.startswith("diode") else inputs).append((name, pin))
        for tie in range(5):
            name = f"eco2_spare{group:03d}_tie{tie}"
            case.cell(name, "sg13g2_tielo", x + 5000 * tie, y - 3780)
            case.connect(name, name, "L_LO")
            for inst, pin in inputs[8 * tie:8 * tie + 8] + (diodes if tie == 4 else []):
                case.connect(name, inst, pin)
    return case.text()


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, broken in (("good", None), ("bad_leaf", "leaf"), ("bad_tie", "tie")):
        with open(os.path.join(folder, f"{name}.def"), "w") as handle:
            handle.write(design(broken))


if __name__ == "__main__":
    main()
