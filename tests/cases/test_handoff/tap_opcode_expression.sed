# ======================================================================
# tap_opcode_expression.sed
# TAP opcode written as an expression
# ======================================================================

s/\(INSTRUCTION_MBIST_RESULT *= *\)4'b1001;/\1INSTRUCTION_MBIST_CTRL | 4'b0001;/
