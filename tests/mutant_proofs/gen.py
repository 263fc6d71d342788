# Proof copies of the tile: clock gates written as enables (scan_en held at 0), debug ports,
# and the gate copy with one mutation.  python3 gen.py MUTANT OUTDIR RTL_DIR [product_free]
import re, sys, pathlib
RTL = pathlib.Path(sys.argv[3])
mutant = int(sys.argv[1]); out = pathlib.Path(sys.argv[2]); out.mkdir(parents=True, exist_ok=True)
product_free = len(sys.argv) > 4 and sys.argv[4] == 'product_free'

def ungate(text):
    gates = {}
    pat = re.compile(r'\n\s*gce_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*'
                     r'\.test_enable\s*\(\w+\),\s*\.gated_clk\s*\((\w+)\)\s*\);', re.S)
    for m in pat.finditer(text):
        gates[m.group(2)] = m.group(1)
    text = pat.sub('', text)
    for clk, en in gates.items():
        text, n = re.subn(r'always_ff @\(posedge %s\) begin' % clk, 'always_ff @(posedge clk) if (%s) begin' % en, text)
        assert n >= 1, clk
    return text

def sub1(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)

column = ungate((RTL / 'gce_mac_column.sv').read_text())
column = sub1(column, '  output logic signed [ACC_W-1:0]    result\n);',
              '  output logic signed [ACC_W-1:0]    result,\n  output logic [8:0] debug_tags,\n'
              '  output logic [ACC_W-1:0] debug_acc\n);')
column = sub1(column, 'endmodule', '  assign debug_tags = {tag_coef, tag_partial, tag_product};\n'
              '  assign debug_acc = acc;\nendmodule')
column = sub1(column, '  input  logic signed [CHARGE_W-1:0] charge,\n',
              '  input  logic signed [CHARGE_W-1:0] charge,\n  input  logic signed [PROD_W-1:0] product_free,\n')
if product_free:
    column = sub1(column, "    product <= $signed({partial_high, 8'b0}) + PROD_W'(partial_low);", '    product <= product_free;')
shift = ungate((RTL / 'gce_charge_shift.sv').read_text())
shift = sub1(shift, '  output logic [MAC_COLUMNS-1:0][CHARGE_W-1:0] charge\n);',
             '  output logic [MAC_COLUMNS-1:0][CHARGE_W-1:0] charge,\n  output logic [63:0] debug_staging,\n'
             '  output logic debug_staging_load,\n  output logic [POSITIONS*CHARGE_W-1:0] debug_positions\n);')
shift = sub1(shift, 'endmodule', '  assign debug_staging = staging;\n  assign debug_staging_load = staging_enable;\n'
             '  for (genvar i = 0; i < POSITIONS; i++) assign debug_positions[i*CHARGE_W +: CHARGE_W] = position[i];\nendmodule')
tile = ungate((RTL / 'gce_tile.sv').read_text())
tile = sub1(tile, '  output logic [ACC_W-1:0]            res_data\n);',
            '  output logic [ACC_W-1:0]            res_data,\n  input logic [MAC_COLUMNS*PROD_W-1:0] product_free,\n  output logic [15:0] debug_control,\n'
            '  output logic [MAC_COLUMNS*9-1:0] debug_tags,\n  output logic [MAC_COLUMNS*ACC_W-1:0] debug_result,\n'
            '  output logic [MAC_COLUMNS*ACC_W-1:0] debug_acc,\n  output logic [63:0] debug_staging,\n'
            '  output logic debug_staging_load,\n  output logic [11*CHARGE_W-1:0] debug_positions,\n'
            '  output logic debug_head_load,\n  output logic debug_front_load\n);')
tile = sub1(tile, 'endmodule', '  assign debug_control = {stall_in, stall_local, hold_in, hold_local, charge_op, tag, res_sel};\n'
            '  assign debug_head_load = charge_op == 2\'d2 && !position_stall[0];\n'
            '  assign debug_front_load = front_enable;\n'
            '  for (genvar c = 0; c < MAC_COLUMNS; c++) assign debug_result[c*ACC_W +: ACC_W] = result[c];\nendmodule')
tile = sub1(tile, '    .charge         (charge)\n', '    .charge         (charge),\n    .debug_staging  (debug_staging),\n'
            '    .debug_staging_load (debug_staging_load),\n    .debug_positions (debug_positions)\n')
tile = sub1(tile, '      .charge      (charge[c]),\n', '      .charge      (charge[c]),\n      .product_free (product_free[c*PROD_W +: PROD_W]),\n')
tile = sub1(tile, '      .result      (result[c])\n', '      .result      (result[c]),\n      .debug_tags  (debug_tags[c*9 +: 9]),\n'
            '      .debug_acc   (debug_acc[c*ACC_W +: ACC_W])\n')

# mutations, each on the gate copy, as the sign-off's change list gives them
column_m = column.replace('module gce_mac_column', 'module gce_mac_column_m')
column_m = column_m.replace('  import gce_pkg::*;\n(', '  import gce_pkg::*;\n#(parameter bit MUTATE = 1\'b0)\n(', 1)
shift_m = shift.replace('module gce_charge_shift', 'module gce_charge_shift_m')
tile_m = tile.replace('module gce_tile', 'module gce_tile_m').replace('gce_charge_shift u_charge_shift', 'gce_charge_shift_m u_charge_shift')
column_of = {5: 2, 22: 2, 107: 7, 99: 3, 7: 5, 25: 5}
if mutant in column_of:
    tile_m = sub1(tile_m, '    gce_mac_column u_column (', '    gce_mac_column_m #(.MUTATE(c == %d)) u_column (' % column_of[mutant])
if mutant == 5:    # tag_partial keeps no reset
    column_m = sub1(column_m, "      tag_partial <= '0;", "      tag_partial <= MUTATE ? tag_coef : 3'b000;")
elif mutant == 22:  # tag_product keeps no reset
    column_m = sub1(column_m, "      tag_product <= '0;", "      tag_product <= MUTATE ? tag_partial : 3'b000;")
elif mutant == 107:  # pipeline gate not forced on by reset
    column_m = sub1(column_m, 'assign run = !stall || reset;', 'assign run = !stall || (reset && !MUTATE);')
elif mutant == 99:  # result gate ignores the stall
    column_m = sub1(column_m, 'assign finish = !stall && tag_product[TAG_LAST];', 'assign finish = (!stall || MUTATE) && tag_product[TAG_LAST];')
elif mutant == 7:  # tag_coef[2] stuck at 1
    column_m = sub1(column_m, '      tag_partial <= tag_coef;', "      tag_partial <= MUTATE ? (tag_coef | 3'b100) : tag_coef;")
elif mutant == 25:  # reset value of tag_coef[1] inverted
    column_m = sub1(column_m, "      tag_coef <= '0;", "      tag_coef <= MUTATE ? 3'b010 : 3'b000;")
elif mutant == 96:  # staging ignores the stall
    shift_m = sub1(shift_m, 'assign staging_enable = !staging_stall && op == OP_STAGE;', 'assign staging_enable = op == OP_STAGE;')
elif mutant == 105:  # tile reset register stuck at 1
    tile_m = sub1(tile_m, '  assign reset = !rst_n_q;', "  assign reset = 1'b0;")
elif mutant != 0:
    sys.exit('unknown mutant')
(out / 'gold.sv').write_text(column + shift + tile)
(out / 'gate.sv').write_text(column_m + shift_m + tile_m)
