# kit update and ECO on the closed database
