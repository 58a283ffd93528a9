# ============================================================================
# breakdown.mk : synthesis runs for the breakdown by unit
# ============================================================================

# Kept apart from tools.mk, whose checksum every layout stage stamps.

# The synthesis of tools.mk with defines for the sources (NAME=VALUE words,
# such as FIE_SPC=1), given to the script as one more setting.
# $(call synthesize_defined,TOP,RTL,SDC,LEFS,LIBS,BLACKBOXES,NETLIST,DEFINES)
synthesize_defined = $(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) define "$(8)"

# The same synthesis with each module instance kept and logic still
# optimised across their borders (-across); the cells by unit go beside the
# netlist, as NAME.units.txt. Register-free modules would dissolve under
# -across, so the butterflies and twiddle tables are kept by name. The top's
# input FIFO and its synchronizers stay flat, since its constraints name
# their registers through flattened names: those registers keep the FIFO's
# name, and its gates fall to the top.
SYNTH_UNITS_fie_part := -all -across fie_fft_bf fie_fft_twiddle_rom
SYNTH_UNITS_fie_top  := -all -across -as_named {u_in_fifo.rd_data u_in_fifo.u_sync_wr_ptr.meta_q u_in_fifo.u_sync_rd_ptr.meta_q}

# $(call synthesize_units,TOP,RTL,SDC,LEFS,LIBS,BLACKBOXES,NETLIST,DEFINES)
synthesize_units = $(call synthesize_defined,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)) \
	keep "$(SYNTH_UNITS_$(1))" units $(basename $(7)).units.txt
