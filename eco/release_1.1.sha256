cf24d51ea6f9d1e73523b584bec01b3eeb8555fb1a95814a914687094e5c52af  build/kmc_engine/final.def
