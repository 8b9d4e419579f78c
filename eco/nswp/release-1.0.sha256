3b154f326d5a5c7e7ee79d0a548b304dcf4042af469da5b1ee4b1b467abf30a3  release-1.0/final.def
