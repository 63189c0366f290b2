# Layout tool settings of the top's route stage

# Turn off the repairs against crosstalk noise
# laypnr buffers nets over and into hardened blocks against switching
# neighbours, which no limit of the sign-off asks for. At the top's global
# route that took 28,944 buffers in 24,557 nets and overflowed the router;
# without it repair_design adds 1,689 and the route fits (run R10). The
# setting is kept in the database, so the ECO stage inherits it.
set_signoff_parts -noise_cures 0
