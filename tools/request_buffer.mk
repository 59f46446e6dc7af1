# ---------------------------------------------------------------------------
# request_buffer.mk : simulator command line of the occupancy build
# ---------------------------------------------------------------------------

OCCUPANCY_THREADS ?= 1

# $(call OCCUPANCY_SIM,FILE_LIST,CACHE,PLUSARGS): the bench with the request
# monitor bound in, two states, the bench's own timescale.
OCCUPANCY_SIM      = $(SIM) sim -f $(1) --top dunlin_ufd_tb --timescale 1ns/1ps -nospecify \
                     --threads $(OCCUPANCY_THREADS) --build-threads $(OCCUPANCY_THREADS) \
                     --cache $(2) $(3)
