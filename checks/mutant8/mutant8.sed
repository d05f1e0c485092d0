# ============================================================================
# mutant8.sed : mutant 8, control_valid falls after one cycle
# ============================================================================
# The mutant forces to 0 the output of the cfg_ack branch of
# u_req_decode.control_valid, hold included. The last assignment of the
# block wins, so it is added after the branch.
/^    end else if (cfg_ack) begin$/,/^    end$/{
  /^    end$/a\
    if (!rst && !launch) begin\
      control_valid <= 1'b0;\
    end
}
