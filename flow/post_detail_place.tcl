# Port buffers and repair buffers come without supply connections, so they
# join VDD and VSS here and the placed database is complete.
global_connect
